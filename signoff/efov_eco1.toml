include = ["signoff/efov_eco1.limits.toml", "signoff/efov.sources.toml"]
design = "designs/efov_eco1.json"
patience = 4

[vars]
run = "build/eco1"
stage = "final"

[files]
synth = "build/eco1/synth/synth.v"
odb = "$run/$stage.odb"
gds = "$run/final.gds"

# release 1.2's signed-off database, on which the ECO is made
[frozen]
start = "build/eco/final.odb"
keep = ["ports", "pin_order", "outline", "placement"]
reason = "ECO 1 changes u_regs alone, so ports, outline and the released cells' places stay. The cells under except are removed: they made up the old fan-in cones of the registers whose next state changed (u_regs.irq and u_regs.u_bridge.core_rdata bits 0 to 2) and were left without a load once the new cones were in"
except = [
  # gates of the old cones
  "_133232_", "_185684_", "_185686_", "_185687_", "_185688_", "_185689_", "_185691_", "_185694_",
  "_185696_", "_185698_", "_185700_", "_185702_", "_185703_", "_185704_", "_185705_", "_185707_",
  "_185709_", "_185714_", "_185716_", "_185718_", "_185720_", "_185722_", "_185723_", "_185725_",
  "_185727_", "_185729_", "_185730_", "_185731_", "_185733_", "_185734_", "_185735_", "_185737_",
  "_185739_", "_185741_", "_185742_", "_185744_", "_185746_", "_185747_", "_185752_", "_185754_",
  "_185756_", "_185757_", "_185758_", "_185760_", "_185761_", "_185762_", "_185763_", "_185764_",
  "_185766_", "_185768_", "_185769_", "_185770_", "_185772_", "_185773_", "_185775_", "_185776_",
  "_185777_", "_185779_", "_185781_",
  # placement's repair buffers inside those cones
  "place19752", "place19841", "place19975", "place19976", "place20077",
]

[[mode]]
name = "func"
sdc = ["constraints/efov_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/efov_shift.sdc"]

# scan inputs in mission mode, which the chip may leave toggling: half a core period outside
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 5.0]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into eight chains after synthesis"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset asserts asynchronously and is released through its domain's reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "in shift the reset synchronizers are bypassed and the tester drives both resets directly"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_bridge.core_ack", "u_regs.u_bridge.request"]
reason = "four-phase bridge: the request level crosses to clk and the acknowledge level back to reg_clk, each through a two-flop efov_sync"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage2", "u_reg_reset.stage2"]
reason = "each domain's synchronized reset is synchronized again, assertion and release, into the other domain, where it clears that half of the bridge"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_bridge.core_rdata"]
to = ["u_regs.u_bridge.reg_rdata"]
reason = "read data held in the core until the acknowledge is withdrawn; reg_rdata loads only under the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_bridge.access_addr", "u_regs.u_bridge.access_wdata", "u_regs.u_bridge.access_write"]
reason = "request fields held on reg_clk from the start of a request to its acknowledge; the core uses them only on the synchronized request"

[power]
mode = "func"
workload = "test=workload"
from_ns = "busy_from_ns"
to_ns = "busy_to_ns"

[[coverage.exclude]]
module = "*"
text = ["if (rst_n)"]
reason = "Guard of an assertion block. Behind a unit clock gate its empty arm would run only on a clock edge during the core reset, and the gates are closed then because their enables reset to 0."

[[coverage.exclude]]
module = "efov_ctrl"
text = ["default: state_next = STATE_WAIT;"]
reason = "The state register holds only the nine codes that the case names, so no input reaches the default."

[[coverage.exclude]]
module = "efov_fit"
text = ["default: begin"]
reason = "The state register holds only the codes that the case names, so no input reaches the default."

[[coverage.exclude]]
module = "efov_mosaic"
text = ["default: mode <= MODE_IDLE;"]
reason = "The mode register holds only the six codes that the case names, so no input reaches the default."

[[coverage.exclude]]
module = "efov_ctrl"
text = ["assign elapsed_next = (elapsed == 32'hFFFF_FFFF) ? elapsed : elapsed + 32'd1;"]
reason = "FRAME_CYCLES saturates only after 2^32 - 1 cycles, 43 s of core time, which no testbench run can reach."

[[coverage.exclude]]
module = "efov_reset_sync"
text = ["assign rst_n_out = test_mode ? rst_n : stage2;"]
reason = "test_mode is 1 only in scan test, where the scan shift simulation on the netlist covers the bypass. The functional testbench holds it at 0 as the func mode requires."

# ECO 1's own bounds, from the trial of the whole ECO stage on a copy of the release database
# (runs/eco1_trial.rst): 162 cells added, 64 removed, 1 resized, none moved, 545 nets rerouted. The
# margins on added cells and rerouted nets allow for a few antenna diodes and repair buffers more.
[[goal]]
figure = "cells_added"
max = 170

[[goal]]
figure = "cells_removed"
max = 64

[[goal]]
figure = "cells_resized"
max = 2

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 580
