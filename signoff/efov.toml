include = ["signoff/efov.limits.toml", "signoff/efov.sources.toml"]
design = "design.json"
patience = 4

[vars]
run = "build/flow"
stage = "final"
workload = "test=workload"
power_from = "busy_from_ns"
power_to = "busy_to_ns"

[files]
synth = "$run/synth.v"
odb = "$run/$stage.odb"
gds = "$run/final.gds"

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

# The self-test's power and drop are judged by the same checks with -D workload=test=self_test
# -D power_from=self_test_from_ns -D power_to=self_test_to_ns (make power-self-test).
[power]
mode = "func"
workload = "$workload"
from_ns = "$power_from"
to_ns = "$power_to"

# release 3.0's busy-power goal, from the power recovery by clock gating; release 2.0 gave 48.77 mW
[[goal]]
figure = "power_mw"
max = 42.0

[[coverage.exclude]]
module = "*"
text = ["if (rst_n)"]
reason = "Guard of an assertion block. Behind a unit clock gate its empty arm would run only on a clock edge during the core reset, and the gates are closed then because their enables reset to 0."

[[coverage.exclude]]
module = "efov_ctrl"
text = ["default: state_next = STATE_WAIT;"]
reason = "The state register holds only the ten codes that the case names, so no input reaches the default."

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

# the chip's floorplan holds release 1.3's outline, pins and macros
[frozen]
start = "signoff/efov_release13.def"
keep = ["ports", "pin_order", "pins", "outline"]
reason = "Release 4.0 is laid out anew and keeps the die, core, ports, pin order, pin shapes and macro places of releases 1.3, 2.0 and 3.0, so the chip floorplan is unchanged. The start is release 1.3's floorplan: die, core rows, pins, supply pins and the ten SRAM macros in their places, without standard cells or wiring."

# release 4.0's self-test time: the specification gives 20,490 core cycles from a start taken to
# IRQ_STATUS.self_test_done; the testbench counts from the acknowledge of the start's write, which
# comes after the start is taken
[[goal]]
figure = "bench_self_test_cycles"
max = 20490
