include = "signoff/comp_engine.limits.toml"
design = "design.json"

[files]
synth = "build/comp_engine/results/1_synth.v"
odb = "build/comp_engine/results/6_final.odb"
gds = "build/comp_engine/results/6_final.gds"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
