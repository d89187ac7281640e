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
except = ["_078452_", "_079125_", "_088629_", "_097704_", "_097898_", "_097921_", "_108905_", "_108906_", "_116591_", "_120626_", "_120627_", "_124524_", "_124551_", "_124553_", "_124556_", "_124581_", "_124582_", "_137898_", "clkbuf_6_37__f_clock_region_band_west26726", "clkbuf_leaf_302_clock_region_band_west26726", "eco_cell_2095", "eco_cell_2098", "eco_cell_2110", "eco_cell_2111", "fanout22394", "fanout36634", "fanout36635", "fix_cone_cell_760", "fix_cone_cell_762", "fix_cone_cell_763", "fix_cone_cell_764", "fix_cone_cell_765", "fix_cone_cell_766", "fix_cone_cell_767", "fix_cone_cell_768", "fix_cone_cell_770", "fix_cone_cell_771", "fix_cone_cell_772", "fix_cone_cell_773", "fix_cone_cell_774", "fix_cone_cell_775", "fix_cone_cell_776", "fix_cone_cell_777", "fix_cone_cell_794", "fix_cone_cell_795", "fix_cone_cell_796", "fix_cone_cell_797", "fix_cone_cell_798", "fix_cone_cell_799", "fix_cone_cell_800", "fix_cone_cell_801", "fix_cone_cell_802", "fix_cone_cell_803", "fix_cone_cell_804", "fix_cone_cell_805", "fix_cone_cell_806", "fix_cone_cell_807", "fix_cone_cell_808", "fix_cone_cell_809", "fix_cone_cell_810", "fix_cone_cell_811", "fix_cone_cell_812", "fix_cone_cell_819", "fix_cone_cell_820", "fix_cone_cell_821", "fix_cone_cell_822", "fix_cone_cell_823", "fix_cone_cell_825", "fix_cone_cell_826", "fix_cone_cell_827", "fix_cone_cell_830", "fix_cone_cell_831", "fix_cone_cell_832", "fix_cone_cell_833", "fix_cone_cell_834", "fix_cone_cell_835", "fix_cone_cell_836", "fix_cone_cell_837", "fix_cone_cell_838", "fix_cone_cell_839", "fix_cone_cell_840", "fix_cone_cell_841", "fix_cone_cell_842", "fix_cone_cell_843", "fix_cone_cell_844", "fix_cone_cell_845", "fix_cone_cell_847", "fix_cone_cell_848", "fix_cone_cell_849", "fix_cone_cell_850", "fix_cone_cell_851", "fix_cone_cell_852", "fix_cone_cell_853", "fix_cone_cell_854", "fix_cone_cell_855", "fix_cone_cell_856", "fix_cone_cell_857", "fix_cone_cell_858", "fix_cone_cell_859", "fix_cone_cell_860", "fix_cone_cell_861", "fix_cone_cell_862", "fix_cone_cell_863", "fix_cone_cell_864", "fix_cone_cell_865", "fix_cone_cell_871", "fix_cone_cell_872", "fix_cone_cell_873", "fix_cone_cell_874", "fix_cone_cell_875", "fix_cone_cell_876", "fix_cone_cell_877", "fix_cone_cell_878", "fix_cone_cell_879", "fix_cone_cell_880", "fix_cone_cell_881", "fix_cone_cell_882", "fix_cone_cell_883", "fix_cone_cell_884", "fix_cone_cell_885", "fix_cone_cell_886", "fix_cone_cell_889", "fix_cone_cell_890", "fix_cone_cell_891", "fix_cone_cell_893", "fix_cone_cell_894", "fix_cone_cell_895", "fix_cone_cell_896", "fix_cone_cell_897", "fix_cone_cell_898", "fix_cone_cell_899", "fix_cone_cell_900", "fix_cone_cell_901", "fix_cone_cell_902", "fix_cone_cell_903", "fix_cone_cell_904", "fix_cone_cell_905", "fix_cone_cell_906", "fix_cone_cell_907", "fix_cone_cell_908", "fix_cone_cell_909", "fix_cone_cell_910", "fix_cone_cell_914", "fix_cone_cell_915", "fix_cone_cell_916", "fix_cone_cell_917", "fix_cone_cell_918", "fix_cone_cell_919", "fix_cone_cell_920", "fix_cone_cell_921", "fix_cone_cell_922", "fix_cone_cell_923", "fix_cone_cell_924", "fix_cone_cell_925", "fix_cone_cell_926", "fix_cone_cell_928", "fix_cone_cell_929", "fix_cone_cell_930", "fix_cone_cell_931", "fix_port_cell_20", "fix_port_cell_35", "fix_port_cell_67", "load_slew36445", "rebuffer13127", "rebuffer13733", "rebuffer16407", "rebuffer16776", "rebuffer16847", "rebuffer16930", "rebuffer17070", "rebuffer18840", "rebuffer26789", "rebuffer36791", "rebuffer36794", "rebuffer36803", "rebuffer36809", "rebuffer36812", "rebuffer36813", "rebuffer36814", "rebuffer36869", "rebuffer36873", "rebuffer36888", "rebuffer36889", "rebuffer36893", "rebuffer36894", "rebuffer36895", "rebuffer36896", "rebuffer36897", "rebuffer36917", "rebuffer36945", "rebuffer36966", "rebuffer36967", "rebuffer36968", "rebuffer36969", "rebuffer36974", "rebuffer36975", "rebuffer36976", "rebuffer36978", "rebuffer36984", "rebuffer36991", "rebuffer36993", "rebuffer36994", "rebuffer36995", "rebuffer36996", "rebuffer36997", "rebuffer37000", "rebuffer37003", "rebuffer37004", "rebuffer37005", "rebuffer37006", "rebuffer37007", "rebuffer37008", "rebuffer37009", "rebuffer37010", "rebuffer37013", "rebuffer37014", "rebuffer37015", "rebuffer37016", "rebuffer37017", "rebuffer37018", "rebuffer37019", "rebuffer37020", "rebuffer37021", "rebuffer37022", "rebuffer37023", "rebuffer37024", "rebuffer37025", "rebuffer37026", "rebuffer37027", "rebuffer37028", "rebuffer37030", "rebuffer37031", "rebuffer37032", "rebuffer37033", "rebuffer37034", "rebuffer37035", "rebuffer37036", "rebuffer37037", "rebuffer37038", "rebuffer37039", "rebuffer37040", "rebuffer37041", "rebuffer37042", "rebuffer37043", "rebuffer37044", "rebuffer37045", "rebuffer37046", "rebuffer37047", "rebuffer37048", "rebuffer37049", "rebuffer37050", "rebuffer37051", "rebuffer37052", "rebuffer37053", "rebuffer37054", "rebuffer37055", "rebuffer37097", "u_config.surplus[16]$_DFFE_PP0P_", "u_config.surplus[21]$_DFFE_PP0P_", "u_config.surplus[32]$_DFFE_PP0P_", "u_config.surplus[34]$_DFFE_PP0P_", "u_ctx_gen[4].u_ctx.c3_limit[4]$_DFF_PP0_", "u_ctx_gen[4].u_ctx.c4_limit[2]$_DFF_PP0_", "u_mbist.u_start_sync.sync_stage[1][1]$_DFF_PP0_", "u_overhead.head_credit[2][0]$_DFF_PP0_", "u_overhead.lookup_candidate[1][20]$_DFFE_PP0P_", "u_overhead.lookup_candidate[1][30]$_DFFE_PP0P_", "u_overhead.lookup_candidate[1][35]$_DFFE_PP0P_", "u_overhead.lookup_tenant[1][1]$_DFFE_PP0P_", "u_overhead.refill_rejected[2]$_DFFE_PP0P_", "u_overhead.refill_run[5]$_DFFE_PP0P_"]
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
