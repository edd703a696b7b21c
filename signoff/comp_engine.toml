include = "signoff/comp_engine.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/results/sky130hd/comp_engine/base/1_2_yosys.v"
odb = "build/flow/results/sky130hd/comp_engine/base/6_final.odb"
gds = "build/flow/results/sky130hd/comp_engine/base/6_final.gds"

# The flow's run-time copies carry ANTENNAGATEAREA on every input pin. The simulation models
# keep the kit models' timing and log each port access for the bench's read-modify-write figure.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/tech/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/sram_models.sv"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/tech/sram/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/sram_models.sv"]

[[mode]]
name = "func"
sdc = ["constraints/comp_engine.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/comp_engine.sdc"]

# The kit's SRAM views limit address and mask slew to 0.04 ns, which no cell of the kit meets
[[timing.macro_pin]]
name = ["u_aging*.u_macro/addr*", "u_aging*.u_macro/wmask*", "u_zone.u_macro/addr*", "u_zone.u_macro/wmask*",
        "u_irgain_*.u_macro/addr*", "u_irgain_*.u_macro/wmask*", "u_band_*.u_macro/addr*", "u_band_*.u_macro/wmask*"]
reason = "the SRAM Liberty's 0.04 ns max_transition on address and mask pins is below any sky130hd driver's edge; the SDC's max_transition holds them"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.req_toggle_q", "u_ring.ack_toggle_q", "u_ring.alive_q"]
reason = "ring request and acknowledge toggles and the pclk alive flag, each into a three-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.req_write_q", "u_ring.req_addr_q", "u_ring.req_wdata_q", "u_ring.rdata_hold_q", "u_ring.status_hold_q"]
to = ["u_ring.write_q", "u_ring.addr_q", "u_ring.wdata_q", "u_ring.data_q"]
reason = "held request and answer, with no reset, read only after their synchronized toggle changes"

[[crossing]]
scheme = "reset"
from = ["pix_rst_n", "ring_rst_n"]
to = ["*u_rst_*.stage_q"]
modes = ["func"]
reason = "asynchronous reset ports into the reset synchronizers"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis"

# Hand-off abstract and timing models, committed under views/ and rebuilt by make views
[[rebuilt]]
committed = "views/comp_engine.lef"
built = "build/views/rebuilt/comp_engine.lef"

[[rebuilt]]
committed = "views/comp_engine_*.lib"
built = "build/views/rebuilt/comp_engine_*.lib"
