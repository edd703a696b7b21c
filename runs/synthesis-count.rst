Synthesis count and GAMMA_SEGMENTS
==================================

The first synthesis of the whole RTL was run with the settings that the flow
uses to close timing (flow/synth.mk): flat, Yosys ``synth -noabc`` with no
adder map, and ABC's area script with the 13.333 ns clock as its delay target.
It was run on the RTL of commit ``ff1cf0a`` (the sequencing units were being
tidied in the working tree, and only their comments changed afterwards), with
``GAMMA_SEGMENTS`` at 16. The other settings were synthesized from the same
RTL for comparison, and the standard-cell area is the chip area less the nine
SRAMs (2.373 mm2).

.. list-table::
   :header-rows: 1

   * - Run
     - Settings
     - ``GAMMA_SEGMENTS``
     - Cells
     - Cell area (mm2)
     - Worst register path at ss, no wires
   * - synth-g16
     - flow settings
     - 16
     - 73,226
     - 0.503
     - more than 3 ns of slack, apart from the held ring answer (not yet
       constrained then) and clock-gate enables on unbuffered nets
   * - synth-g8
     - flow settings
     - 8
     - 64,035
     - 0.443
     - not timed
   * - synth-g32
     - flow settings
     - 32
     - 88,437
     - 0.613
     - not timed
   * - synth-stock
     - ABC speed script, Yosys ``synth`` with its own ABC, kit adder map
     - 16
     - 37,804
     - 0.467
     - lane interpolation 7.84 ns short
   * - synth-speed
     - ABC speed script, ``-noabc``, no adder map
     - 16
     - 46,700
     - 0.484
     - current lookup 1.48 ns short
   * - synth-area-abc
     - ABC area script, Yosys ``synth`` with its own ABC, no adder map
     - 16
     - 65,432
     - 0.476
     - not timed

The worst paths were read with OpenSTA on the synthesized netlists at
ss_100C_1v60 with the project SDC, with nets of more than 24 loads cut (they
are buffered by repair) and no wire delay.

Cause
-----

The flow settings map the arithmetic into two-input gates for speed, which
nearly doubles the cell count for about 8% more area than the stock
settings. The stock settings come nearest the planned 37,000 cells but build
the adders as ripple chains of kit full adders, and the lane interpolation
then needs 20.5 ns against a 12.9 ns stage. The flow settings are kept,
because the clock decides them.

``GAMMA_SEGMENTS`` moves the count by -9,191 cells at 8 and +15,211 at 32,
more than the plan's estimate of -2,000 and +4,000, because every table entry
has its own clock gate and the two read multiplexers of each color widen
with it. 8 comes nearest 37,000 and was set in commit ``1c35d70``.

Planned size
------------

At 64,035 cells the design stays 73% above the planned 37,000, so the planned
size is corrected from this run to about 64,000 cells at the flow settings.
The locked sign-off ceiling of 74,000 cells, and the 1.5 times that it allows
for the synthesized netlist, still hold. Nothing was padded or cut.

The placement runs use the flow's own synthesis of each commit, whose count is
in the table of runs.
