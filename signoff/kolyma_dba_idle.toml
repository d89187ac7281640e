include = "signoff/kolyma_dba.limits.toml"
name = "kolyma_dba-idle"
design = "build/idle/design.json"
patience = 3

[files]
synth = "build/idle/synth/kolyma_dba.v"
def = "build/idle/final/kolyma_dba.def"
gds = "build/idle/final/kolyma_dba.gds"

[decks]
density = true

# START
# The release 1.4 routed and filled layout, as its final DEF. The except
# list is written by make idle-frozen from the ECO's report of the start
# cells that it removes or moves (build/idle/flow/reports/idle_frozen.txt).
[frozen]
start = "build/fix/final/kolyma_dba.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = []
reason = "start cells that drive nothing once the changed registers take their new cones, which the ECO removes, and any start cell that the ECO moves to make room for a new one"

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
# Each SRAM takes the kit's Liberty, as the 1.4 and 1.5 synthesis and ECO stages do.
# The flow platform's copies of the 256x64 and 512x64 views give the A_DOUT
# limit as 6.4e-14 in libraries whose unit is 1 pF, where the kit gives 0.064.
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the eight chains stitched by the layout flow"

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
scheme = "synchroniser"
from = ["rst_n"]
to = ["u_core_reset_sync.release_stage"]
modes = ["func", "mbist"]
reason = "core reset, asserted and released through its two-flop synchronizer, so that the flops that drive SRAM inputs leave and enter reset just after a clk edge"

[[crossing]]
scheme = "synchroniser"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.release_stage"]
modes = ["func", "mbist"]
reason = "ring reset, asserted and released through its two-flop synchronizer, so that the flops that feed the request FIFO, which has no reset, enter and leave reset just after a ring_clk edge"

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
# The six chip taps a rail on TopMetal2, each at the die edge: VDD on the
# north strap and on fingers through the south VSS strap, VSS on the south
# strap and on fingers through the north VDD strap.
[power]
mode = "func"
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
sources.VDD = [["TopMetal2", 485.0, 3.0], ["TopMetal2", 1445.0, 3.0], ["TopMetal2", 2405.0, 3.0], ["TopMetal2", 485.0, 1807.61], ["TopMetal2", 1445.0, 1807.61], ["TopMetal2", 2405.0, 1807.61]]
sources.VSS = [["TopMetal2", 425.0, 3.0], ["TopMetal2", 1385.0, 3.0], ["TopMetal2", 2345.0, 3.0], ["TopMetal2", 425.0, 1807.61], ["TopMetal2", 1385.0, 1807.61], ["TopMetal2", 2345.0, 1807.61]]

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

# VIEWS OF RELEASE 1.5
[[rebuilt]]
committed = "views/1.5/kolyma_dba.lef"
built = "build/idle/views/kolyma_dba.lef"

[[rebuilt]]
committed = "views/1.5/kolyma_dba_*.lib"
built = "build/idle/views/kolyma_dba_*.lib"

# GOALS OF RELEASE 1.1
# The review's map at BURST_LIMIT 8 against the same map at 4.
[[goal]]
figure = "refill_map_cycles_ratio"
value = "bench_refill_map_cycles_limit8 / bench_refill_map_cycles_limit4"
max = 1.05

# GOALS OF RELEASE 1.3
# The review maps of burst_continuation at seven tenants: W1 and W2 may take
# at most 5% more cycles at the larger BURST_LIMIT, and each W4 map must open
# as many bursts as the same runs without idle indices. The map built for
# the waits' worst case must close below CYCLE_BUDGET.
[[goal]]
figure = "w1_cycles_ratio"
value = "bench_w1_cycles_limit16 / bench_w1_cycles_limit4"
max = 1.05

[[goal]]
figure = "w2_cycles_ratio"
value = "bench_w2_cycles_limit8 / bench_w2_cycles_limit4"
max = 1.05

[[goal]]
figure = "w4_idle_after5_bursts_ratio"
value = "bench_w4_bursts_idle_after5 / bench_w4_bursts_no_idle"
min = 1
max = 1

[[goal]]
figure = "w4_idle_after6_bursts_ratio"
value = "bench_w4_bursts_idle_after6 / bench_w4_bursts_no_idle"
min = 1
max = 1

[[goal]]
figure = "w4_idle_after7_bursts_ratio"
value = "bench_w4_bursts_idle_after7 / bench_w4_bursts_no_idle"
min = 1
max = 1

[[goal]]
figure = "w4_three_idle_after4_bursts_ratio"
value = "bench_w4_bursts_three_idle_after4 / bench_w4_bursts_no_idle"
min = 1
max = 1

[[goal]]
figure = "worst_wait_map_cycles"
value = "bench_worst_wait_map_cycles"
max = 3900

# GOALS OF RELEASE 1.4
# Runs of two to eight candidates of one ONU among busy tenants in
# burst_continuation: none may be split.
[[goal]]
figure = "busy_run_splits"
value = "bench_busy_run_splits"
max = 0

# GOALS OF RELEASE 1.5
# The same runs with one skipped or empty index after one of their first
# seven candidates: none may be split.
[[goal]]
figure = "idle_run_splits"
value = "bench_idle_run_splits"
max = 0
