include = "signoff/kolyma_dba.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/1_synth.v"
def = "build/flow/final/kolyma_dba.def"
gds = "build/flow/final/kolyma_dba.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the eight chains stitched by the layout flow"

# SRAM PINS
[[timing.macro_pin]]
name = ["*u_macro/A_DOUT*"]
reason = "the flow platform's copies of the 256x64 and 512x64 SRAM Liberty give the A_DOUT limit as 6.4e-14 in libraries whose unit is 1 pF, where the kit's files give 0.064, so the flow counts every read pin of those macros over its limit. The SDC sets no capacitance or slew limit, so this entry leaves each A_DOUT pin at its Liberty limit, which sign-off reads as 64 fF"

# REGISTERS THAT THE RTL CHECK CANNOT PAIR
[[retimed]]
registers = ["u_overhead.*", "u_arbiter.*"]
reason = "the head queues load straight from the burst lookup's read stage, so the RTL names those registers after the overhead stage's head port (head, head_tenant) where synthesis keeps u_overhead.lookup_candidate and lookup_tenant; unpaired, together with the arbiter's queue arrays, they leave the arbiter's next states undecided in the check; the equivalence proof (and sign-off's equiv) shows the netlist equal to the RTL register by register"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.done", "u_tap.mbist_start", "u_ring.core_ack", "u_ring.core_down", "u_ring.ring_ack", "u_ring.ring_down", "u_ring.u_request_fifo.read_gray", "u_ring.u_request_fifo.write_gray", "u_ring.u_response_fifo.read_gray", "u_ring.u_response_fifo.write_gray"]
reason = "BIST start and done, the crossing's down and acknowledge flags, and the Gray pointers of both FIFOs, each through two flops"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.release_stage"]
modes = ["func", "mbist"]
reason = "core reset, asserted at once and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.release_stage"]
modes = ["func", "mbist"]
reason = "ring reset, asserted at once and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["trst_n"]
to = ["u_tap_reset_sync.release_stage"]
modes = ["func", "mbist"]
reason = "TAP reset, asserted at once and released through its synchronizer"

[[crossing]]
scheme = "other"
from = ["trst_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers so that the tester drives the resets directly"

[[crossing]]
scheme = "qualified"
from = ["u_ctx_gen[*].u_ctx.u_ctr_ram.u_collar.fail", "u_ctx_gen[*].u_ctx.u_rpt_ram.u_collar.fail", "u_map.u_map_ram_gen[*].u_map_ram.u_collar.fail", "u_overhead.u_burst_ram.u_collar.fail"]
to = ["u_tap.data_shift"]
reason = "BIST fail bits are held from done until the next start, and the TAP captures them only while its synchronized done is high"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_request_fifo.storage", "u_ring.u_response_fifo.storage"]
to = ["u_config.current", "u_config.table_request", "u_config.table_select", "u_ring.read_taken", "u_ring.holding"]
reason = "FIFO words, read only when the synchronized write pointer shows them written; the table request and select load from the request word in the same pop as the current request"

# POWER
[power]
mode = "func"
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
# The six chip taps a rail on TopMetal2, at one sixth, one half and five sixths of the width.
sources.VDD = [["TopMetal2", 484.4, 13.0], ["TopMetal2", 1453.2, 13.0], ["TopMetal2", 2422.0, 13.0], ["TopMetal2", 484.4, 1807.6], ["TopMetal2", 1453.2, 1807.6], ["TopMetal2", 2422.0, 1807.6]]
sources.VSS = [["TopMetal2", 484.4, 3.0], ["TopMetal2", 1453.2, 3.0], ["TopMetal2", 2422.0, 3.0], ["TopMetal2", 484.4, 1797.6], ["TopMetal2", 1453.2, 1797.6], ["TopMetal2", 2422.0, 1797.6]]

# COVERAGE
[[coverage.exclude]]
module = "kd_config_regs"
text = ["end else if (table_data_valid) begin"]
reason = "table read data returns two or three cycles after the table takes the request, never in the same cycle"

[[coverage.exclude]]
module = "kd_config_regs"
text = ["default: state <= STATE_IDLE;"]
reason = "no input leads to an unused state code"

[[coverage.exclude]]
module = "kd_mbist_collar"
text = ["end else if (check_read && mismatch) begin"]
reason = "fault-free SRAM models never return a word that differs from the one written"

[[coverage.exclude]]
module = "kd_mbist_ctrl"
text = ["end else if (draining) begin"]
reason = "the controller clock runs only during a run or on a start while scan_en is low, so the idle fall-through needs scan_en high"

# HAND-OFF VIEWS
# Written from the routed database by make views, copied here by make views-commit.
[[rebuilt]]
committed = "views/kolyma_dba.lef"
built = "build/views/kolyma_dba.lef"

[[rebuilt]]
committed = "views/kolyma_dba_*.lib"
built = "build/views/kolyma_dba_*.lib"
