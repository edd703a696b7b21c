ECO 3: estimates for the nets that the ECO stage's repair makes
===============================================================

Run margins-1 (runs/margins-1.rst) found that the ECO stage made setup worse
on its layout: -0.480 ns before the stage, -0.846 ns after it, with a path
through a net that the repair had changed and that drove 0.199 pF once
routed. The stage read the extracted SPEF into a session that had no
parasitic estimate, so the repair timed every net that it created or changed
with the library's wire load model; its log in the release run warns of it
(EST-0027, "no estimated parasitics. Using wire load models.", three times).

The change
----------

``flow/eco.tcl`` of ``c60e6ba`` estimates every net from its placement
(``estimate_parasitics -placement``, with the layer RC that the flow sets)
before it reads the extracted SPEF. The SPEF then replaces the estimate of
every routed net, and a net that the repair creates or changes is estimated
again from its placement. A session on the release run's routed database (``5_3_fillcell.odb`` with
the stage's slow SPEF) read -1.37 ns setup and 170 slew and 6 capacitance
misses at ss with and without the estimate first, the stage's own figures:
the estimate does not replace the extracted parasitics of the routed nets.
That session did not rename the 13 nets that the stage renames before it
reads the SPEF (``flow/net_names.tcl``), so those nets, clock nets of the
pixel branch among them, had no extracted parasitics there; worst hold read
+0.18 ns without the estimate and +0.47 ns with it (the stage: +0.467 ns).

The run
-------

The stage of ``2e35ecc`` (the same ``flow/eco.tcl`` as ``c60e6ba``) on a
copy of margins-1's routed database and the settings of that run
(``STAGE_MARGINS=1``), on 3 threads beside two flow runs, 88 minutes. From
the stage's log, timing with its own extraction at ss_100C_1v60 (slow) and
ff_n40C_1v95 (fast):

.. list-table::
   :header-rows: 1

   * - Figure
     - margins-1 before the stage
     - after the stage without the estimate (margins-1)
     - after the stage with it (eco-3)
   * - Setup, slow (ns)
     - -0.480 (TNS -0.80)
     - -0.846 (TNS -3.58)
     - -0.488 (TNS -1.28)
   * - Hold, slow and fast (ns)
     - +0.401, +0.002
     - +0.482, +0.047
     - +0.486, +0.047
   * - Slew and capacitance misses, slow
     - 351 and 14
     - 89 and 17
     - 40 and 2
   * - Nets over an antenna ratio
     - 3
     - 0
     - 0
   * - Router violations
     - 0
     - 0
     - 0

The repair resized 51 cells and put 32 buffers on 57 nets for slew and
capacitance, resized 1 cell for setup, inserted 7 hold buffers and buffered 2
SRAM pins for antennas; three antenna rounds (20, 8 and 4 diodes) left no
net over its ratio. No EST-0027 warning was printed. The stage no longer
makes setup worse, and it leaves 40 slew and 2 capacitance misses in place
of 89 and 17. Setup is not better either: the worst endpoints are the pixel
outputs ``pix_out_eol`` and ``pix_out_sof``, whose registers stand 1.26 mm
from their ports on this layout and which repair can't buffer (RSZ-0075);
run route-3 places them at their ports.
