# Autoharp-SBC sign-off

include = ["signoff/autoharp_sbc.limits.toml", "signoff/autoharp_sbc.power.toml"]
design = "design.json"

# The layout under judgement; -D layout=build/flow/4_place.def judges the placed design, and
# -D netlist, -D layout and -D stream judge a run in folders of its own
[vars]
netlist = "build/synth/autoharp_sbc.v"
layout = "build/flow/6_final.def"
stream = "build/flow/6_final.gds"

[files]
synth = "$netlist"
def = "$layout"
gds = "$stream"

# Directed runs beyond the twelve of design.json, on the same bench
[[extra_bench]]
top = "tb_autoharp"
files = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v", "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v",
         "tb/ref_model.sv", "tb/tb_agents.sv", "tb/tb_autoharp.sv"]
plusargs = ["+test=snoop_order", "+test=pair_stale", "+test=stray_cr", "+test=read_room", "+test=write_fair", "+test=write_rate", "+test=room_m2", "+test=pair_window", "+test=held_read", "+test=deep_snoop"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { SCAN_MEM_CHAINS = "1" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { SCAN_MEM_CHAINS = "1" }

# SRAMs, with the flow's run-time views
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/tech/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
gds = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds"
lib = { typical = "build/tech/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib" }
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/tech/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
gds = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds"
lib = { typical = "build/tech/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib" }
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[timing.macro_pin]]
name = ["*/addr0*", "*/addr1*", "*/wmask0*"]
reason = "the SRAM views limit these pins to 0.04 ns, which no cell of the library drives; they are held to the constraints' 0.75 ns"

# Scan, added in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and are stitched into 16 chains after the first placement"

# Crossings between clk_bus and clk_mem, all inside the memory port
[[crossing]]
scheme = "synchroniser"
from = ["u_memory_port.u_*_fifo.wr_gray", "u_memory_port.u_*_fifo.rd_gray", "u_memory_port.bus_ack", "u_memory_port.mem_ack"]
reason = "Gray-coded pointers of the five async_fifo instances and the flags of the reset handshake, each bit through its own two-stage sync_cell"

[[crossing]]
scheme = "qualified"
from = ["u_memory_port.u_*_fifo.g_row[*].word"]
to = ["u_memory_port.arid", "u_memory_port.ar_line", "u_memory_port.awid", "u_memory_port.aw_line", "u_memory_port.g_slot[*].word",
      "u_memory_port.capture_index", "u_memory_port.capture_data", "u_memory_port.capture_error",
      "u_memory_port.mwr_b_index", "u_memory_port.mwr_b_error"]
reason = "an async_fifo row is written on the edge that moves the write pointer, which reaches the reader through two synchronizer flops, so the row has held for a reader cycle when the reader's valid rises; each listed reader loads through a clock gate enabled by that valid, and mwr_b_error takes the row's error bit ANDed with it"

[[crossing]]
scheme = "reset"
from = ["rst_bus_n"]
to = ["u_reset_sync_bus.u_release.meta", "u_reset_sync_bus.u_release.q", "u_memory_port.u_bus_reset_mem.u_release.meta", "u_memory_port.u_bus_reset_mem.u_release.q"]
modes = ["func"]
reason = "asserted asynchronously, released through reset_sync in the bus domain and, for the memory side's view, in the memory domain"

[[crossing]]
scheme = "reset"
from = ["rst_mem_n"]
to = ["u_reset_sync_mem.u_release.meta", "u_reset_sync_mem.u_release.q", "u_memory_port.u_mem_reset_bus.u_release.meta", "u_memory_port.u_mem_reset_bus.u_release.q"]
modes = ["func"]
reason = "asserted asynchronously, released through reset_sync in the memory domain and, for the bus side's view, in the bus domain"

# Outputs that hold one value by design
[[allow]]
what = "constant_output"
names = ["core*_acaddr[0]", "core*_acaddr[1]", "core*_acaddr[2]", "core*_acaddr[3]", "core*_acaddr[4]",
         "mem_awaddr[0]", "mem_awaddr[1]", "mem_awaddr[2]", "mem_awaddr[3]", "mem_awaddr[4]",
         "mem_araddr[0]", "mem_araddr[1]", "mem_araddr[2]", "mem_araddr[3]", "mem_araddr[4]",
         "mem_awlen", "mem_arlen", "mem_awsize", "mem_arsize", "mem_awburst", "mem_arburst",
         "mem_awlock", "mem_arlock", "mem_awcache", "mem_arcache", "mem_awprot", "mem_arprot"]
reason = "snoops and memory bursts address whole 32-byte lines, and every memory burst is one line: INCR, 4 beats of 8 bytes, normal, non-secure, bufferable and modifiable"
