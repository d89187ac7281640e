include = "signoff/kolyma_dba.limits.toml"
name = "kolyma_dba-refill"
design = "build/refill/design.json"
patience = 3

[files]
synth = "build/refill/synth/kolyma_dba.v"
def = "build/refill/final/kolyma_dba.def"
gds = "build/refill/final/kolyma_dba.gds"

[decks]
density = true

# START
# The release 1.2 routed and filled layout, as its final DEF. The except
# list is written by make refill-frozen from the ECO's report of the start
# cells that it removes or moves (build/refill/flow/reports/refill_frozen.txt).
[frozen]
start = "build/integration/final/kolyma_dba.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["_075973_", "_075978_", "_076331_", "_088034_", "_088056_", "_088257_", "_088522_", "_099629_", "_099630_", "_099631_", "_099632_", "_099633_", "_099634_", "_099635_", "_099636_", "_099685_", "_099695_", "_099708_", "_099712_", "_100211_", "_102091_", "_102179_", "_102181_", "_102219_", "_108890_", "_108891_", "_109812_", "_109840_", "_109896_", "_117349_", "_117385_", "_117386_", "_117419_", "_129854_", "_134148_", "clkbuf_leaf_1__000969_", "clkbuf_leaf_317_clock_region_band_west26726", "clkbuf_leaf_478_clock_region_north26729", "clkbuf_leaf_748_clock_region_north26729", "eco_cell_2097", "eco_cell_2160", "eco_cell_2161", "eco_cell_2177", "eco_cell_2242", "eco_cell_2707", "eco_cell_2730", "eco_cell_2738", "eco_cell_2740", "eco_cell_2746", "eco_cell_2754", "eco_cell_2793", "eco_cell_2801", "eco_cell_2809", "eco_cell_2810", "eco_cell_2812", "eco_cell_2813", "eco_cell_2845", "fanout22276", "hold27725", "hold27799", "hold27889", "hold27912", "hold27948", "hold27972", "hold27974", "hold27978", "hold28107", "hold28428", "hold28609", "hold28662", "hold28677", "hold28717", "hold28723", "hold33604", "hold33922", "hold35356", "hold35364", "hold35445", "hold35510", "hold35550", "hold35696", "hold35766", "hold35797", "hold35801", "hold35950", "rebuffer13866", "rebuffer14018", "rebuffer14095", "rebuffer14366", "rebuffer15207", "rebuffer15227", "rebuffer16982", "rebuffer17482", "rebuffer1862", "rebuffer1931", "rebuffer25319", "rebuffer28752", "rebuffer29516", "rebuffer36329", "rebuffer36330", "rebuffer36331", "rebuffer383", "rebuffer393", "rebuffer5137", "rebuffer654", "rebuffer8639", "rebuffer8643", "rebuffer8645", "rebuffer8671", "rebuffer8859", "rebuffer8890", "rebuffer9067", "rebuffer9210", "rebuffer9302", "rebuffer9469", "rebuffer9474", "u_ctx_gen[0].u_ctx.c1_index[7]$_DFF_PP0_", "u_ctx_gen[0].u_ctx.c4_index[7]$_DFF_PP0_", "u_ctx_gen[0].u_ctx.u_rpt_ram.read_data[6]$_DFF_PP0_", "u_ctx_gen[0].u_ctx.u_rpt_ram.u_macro_20930", "u_ctx_gen[0].u_ctx.walk_index[7]$_DFFE_PP0P_", "u_ctx_gen[0].u_ctx.walk_offset[1]$_DFFE_PP0P_", "u_ctx_gen[1].u_ctx.ring_read_contract_first$_DFF_PP0_", "u_ctx_gen[1].u_ctx.u_ctr_ram.read_data[37]$_DFF_PP0_", "u_ctx_gen[1].u_ctx.u_ctr_ram.u_collar.bist_address[3]$_DFF_PP0_", "u_ctx_gen[1].u_ctx.u_ctr_ram.u_macro_21356", "u_ctx_gen[2].u_ctx.c1_index[0]$_DFF_PP0_", "u_ctx_gen[2].u_ctx.c2_index[0]$_DFF_PP0_", "u_ctx_gen[2].u_ctx.c4_index[0]$_DFF_PP0_", "u_ctx_gen[2].u_ctx.ring_read_first$_DFF_PP0_", "u_ctx_gen[2].u_ctx.ring_request[55]$_DFF_PP0_", "u_ctx_gen[2].u_ctx.u_ctr_ram.read_data[39]$_DFF_PP0_", "u_ctx_gen[2].u_ctx.u_rpt_ram.read_data[15]$_DFF_PP0_", "u_ctx_gen[2].u_ctx.u_rpt_ram.read_data[20]$_DFF_PP0_", "u_ctx_gen[2].u_ctx.u_rpt_ram.read_data[30]$_DFF_PP0_", "u_ctx_gen[2].u_ctx.u_rpt_ram.u_macro_21127", "u_ctx_gen[2].u_ctx.u_rpt_ram.u_macro_21211", "u_ctx_gen[2].u_ctx.u_rpt_ram.u_macro_21213", "u_ctx_gen[2].u_ctx.u_rpt_ram.u_macro_21214", "u_ctx_gen[2].u_ctx.walk_index[5]$_DFFE_PP0P_", "u_ctx_gen[2].u_ctx.walk_offset[3]$_DFFE_PP0P_", "u_ctx_gen[2].u_ctx.walk_offset[5]$_DFFE_PP0P_", "u_ctx_gen[2].u_ctx.walk_offset[7]$_DFFE_PP0P_", "u_ctx_gen[3].u_ctx.c2_index[2]$_DFF_PP0_", "u_ctx_gen[3].u_ctx.u_ctr_ram.u_macro_21501", "u_ctx_gen[3].u_ctx.u_rpt_ram.u_macro_21340", "u_ctx_gen[3].u_ctx.walk_index[1]$_DFFE_PP0P_", "u_ctx_gen[3].u_ctx.walk_index[2]$_DFFE_PP0P_", "u_ctx_gen[3].u_ctx.walk_index[4]$_DFFE_PP0P_", "u_ctx_gen[3].u_ctx.walk_offset[0]$_DFFE_PP0P_", "u_ctx_gen[3].u_ctx.walk_offset[1]$_DFFE_PP0P_", "u_ctx_gen[3].u_ctx.walk_state[1]$_DFFE_PP0P_", "u_ctx_gen[4].u_ctx.slot_size[15][3]$_DFFE_PP0P_", "u_ctx_gen[4].u_ctx.slot_size[8][0]$_DFFE_PP0P_", "u_ctx_gen[4].u_ctx.slot_size[8][3]$_DFFE_PP0P_", "u_ctx_gen[4].u_ctx.slot_size[9][0]$_DFFE_PP0P_", "u_ctx_gen[4].u_ctx.u_ctr_ram.u_collar.bist_address[5]$_DFF_PP0_", "u_ctx_gen[4].u_ctx.u_rpt_ram.u_collar.bist_address[2]$_DFF_PP0_", "u_ctx_gen[4].u_ctx.u_rpt_ram.u_collar.bist_address[3]$_DFF_PP0_", "u_ctx_gen[4].u_ctx.u_rpt_ram.u_collar.bist_address[5]$_DFF_PP0_", "u_ctx_gen[4].u_ctx.u_rpt_ram.u_collar.bist_read$_DFF_PP0_", "u_ctx_gen[4].u_ctx.u_rpt_ram.u_collar.bist_write$_DFF_PP0_", "u_ctx_gen[4].u_ctx.u_rpt_ram.u_macro_21661", "u_ctx_gen[4].u_ctx.walk_index[1]$_DFFE_PP0P_", "u_ctx_gen[4].u_ctx.walk_index[2]$_DFFE_PP0P_", "u_ctx_gen[4].u_ctx.walk_offset[0]$_DFFE_PP0P_", "u_ctx_gen[4].u_ctx.walk_offset[2]$_DFFE_PP0P_", "u_ctx_gen[4].u_ctx.walk_offset[5]$_DFFE_PP0P_", "u_ctx_gen[6].u_ctx.walk_handled[7]$_DFFE_PP0P_", "u_ctx_gen[6].u_ctx.walk_index[2]$_DFFE_PP0P_", "u_ctx_gen[6].u_ctx.walk_index[3]$_DFFE_PP0P_", "u_ctx_gen[6].u_ctx.walk_offset[5]$_DFFE_PP0P_", "u_ctx_gen[6].u_ctx.walk_offset[7]$_DFFE_PP0P_", "u_ctx_gen[6].u_ctx.walk_offset[8]$_DFFE_PP0P_", "u_overhead.filled[2][1]$_DFF_PP0_", "u_overhead.filled[2][2]$_DFF_PP0_", "u_overhead.refill_run[5]$_DFFE_PP0P_", "u_overhead.refill_wait[1]$_DFFE_PP0P_"]
reason = "gates and buffers of the release 1.2 database that drive nothing once the changed registers take their new cones, which the ECO removes, and any start cell that the ECO moves because a new cell found no free site within 20 um of its place"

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
scheme = "synchroniser"
from = ["rst_n"]
to = ["u_core_reset_sync.release_stage"]
modes = ["func", "mbist"]
reason = "core reset, asserted and released through its two-flop synchronizer, so that the flops that drive SRAM inputs leave and enter reset just after a clk edge"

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

# VIEWS OF RELEASE 1.3
[[rebuilt]]
committed = "views/1.3/kolyma_dba.lef"
built = "build/refill/views/kolyma_dba.lef"

[[rebuilt]]
committed = "views/1.3/kolyma_dba_*.lib"
built = "build/refill/views/kolyma_dba_*.lib"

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
