include = ["signoff/aragats_sdm.limits.toml", "signoff/aragats_sdm.power.toml"]
name = "aragats_sdm_eco_$eco"
design = "build/eco/$eco/design.json"

# The ECO of eco/NAME, made by make eco ECO=NAME. Release 1.2 was the ECO
# incomplete; run another with -D eco=NAME, and one that builds on an earlier
# change with -D base=eco_EARLIER as well.
[vars]
eco = "trial"
base = "base"

[files]
synth = "build/eco/$eco/synth/aragats_sdm.v"
def = "build/flow/results/asap7/aragats_sdm/eco_$eco/6_final.def"
gds = "build/flow/results/asap7/aragats_sdm/eco_$eco/6_final.gds"

# A metal-only change: cells, fill, ports and outline stay those of the base.
[frozen]
start = "build/flow/results/asap7/aragats_sdm/$base/6_final.def"
keep = ["base_layers", "placement", "ports", "pins", "outline"]
reason = "a metal-only ECO rewires spare cells and revision ties of the routed base, so the base's masks below the routing stay in use"

# A metal-only change moves and resizes no cell. cells_added and
# cells_removed are left unbounded: each moved revision bit connects one tie
# and leaves the other open, which the frozen check counts as one cell added
# and one removed (2 and 2 for the two bits of the trial).
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The seven-layer copy of the kit that tech/setup_platform.tcl writes
[platform]
lef = ["build/platform/asap7_m7/lef/asap7_tech_1x_201209.lef",
       "build/platform/asap7_m7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
       "build/platform/asap7_m7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
       "build/platform/asap7_m7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]
gds = ["build/platform/asap7_m7/gds/asap7sc7p5t_28_L_220121a.gds",
       "build/platform/asap7_m7/gds/asap7sc7p5t_28_R_220121a.gds",
       "build/platform/asap7_m7/gds/asap7sc7p5t_28_SL_220121a.gds"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The SRAMs are timed by the project's slow, typical and fast views
# (scripts/sram_corner_views, doc/plan.rst, Memories), scaled from the kit's
# typical views by the kit's own flip-flops. They hold no power tables, since
# the kit's placeholder power is 3.8 mW a macro in the workload and the
# specification sets each SRAM's power for the IR analysis, which [power]
# macro_mw adds.
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]
lib = { slow = "build/sram_views/slow/fakeram_256x64.lib", typical = "build/sram_views/typical/fakeram_256x64.lib", fast = "build/sram_views/fast/fakeram_256x64.lib" }

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]
lib = { slow = "build/sram_views/slow/fakeram7_64x256.lib", typical = "build/sram_views/typical/fakeram7_64x256.lib", fast = "build/sram_views/fast/fakeram7_64x256.lib" }

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous reset pins, each into its own reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode takes the reset synchronizers out of the path, so the tester drives reset directly"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.enable_q*", "u_regs.req_q*", "u_regs.u_cfg_sync.ack_q*", "u_regs.u_cfg_sync.abort_q*"]
reason = "CTRL.ENABLE, the APB request, its acknowledge and the abort flag, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.hold_addr_q*", "u_regs.hold_write_q*", "u_regs.hold_wdata_q*",
        "u_regs.u_cfg_sync.resp_err_q*", "u_regs.u_cfg_sync.resp_rdata_q*"]
reason = "held command and response of an APB access, taken only after the synchronized request or acknowledge"

# The scan ports keep their shift budgets in functional mode, where the SDC
# times only their hold.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Scan flops, chains and their ports come with the layout; functional mode holds
# the test pins low.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched into 32 chains after global placement"

# The registers are 32-bit words.
[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "the APB registers ignore the byte offset within a word (interface specification, APB registers)"

# The clock gate wrapper is only the kit's cell. Flattened with the rest, its gated
# clock reaches the registers behind it a step after the main clock in the
# simulator, which then take the new value of their inputs.
[[mutants.keep]]
module = "clock_gate"
reason = "a wrapper of the kit's integrated clock gate cell, simulated as the bench simulates it"
