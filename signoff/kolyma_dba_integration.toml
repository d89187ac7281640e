include = "signoff/kolyma_dba.limits.toml"
name = "kolyma_dba-integration"
design = "build/eco/design.json"
patience = 3

[files]
synth = "build/eco/synth/kolyma_dba.v"
def = "build/integration/final/kolyma_dba.def"
gds = "build/integration/final/kolyma_dba.gds"

[decks]
density = true

# START
# The release 1.1 routed layout, as its final DEF. The ECO moves only the
# cells that stood in the end sites of the rows on the west and east die
# edges, as the ECO's report lists them (reports/integration_moved.txt).
[frozen]
start = "build/eco/final/kolyma_dba.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "logic"]
except = ["clkbuf_leaf_650_clock_region_north26729", "hold33592", "hold33593", "hold33813", "input20680", "input20681", "input20682", "input20684", "input20685", "input20686", "input20688", "input20693", "input20699", "input20700", "input20708", "input20709", "input20715", "input20718", "input20719", "input20721", "input20726", "input20729", "input20730", "input20736", "input20737", "input20746", "input20750", "input20753", "input20754", "input20755", "input20761", "input20762", "input20765", "input20766", "input20767", "output20769", "output20772", "output20774", "output20775", "output20777", "output20783", "output20788", "output20793", "output20794", "output20795", "output20798", "output20799", "output20802", "output20806", "output20812", "output20813", "output20816", "output20818", "output20822", "output20827", "output20829", "output20830", "output20834", "output20835", "output20846", "output20847", "output20848", "output20852", "output20853", "u_ctx_gen[0].u_ctx.slot_onu[11][1]$_DFFE_PP0P_", "u_ctx_gen[0].u_ctx.slot_onu[11][5]$_DFFE_PP0P_", "u_ctx_gen[0].u_ctx.slot_onu[12][1]$_DFFE_PP0P_", "u_ctx_gen[0].u_ctx.slot_onu[13][2]$_DFFE_PP0P_", "u_ctx_gen[0].u_ctx.slot_onu[8][2]$_DFFE_PP0P_", "u_ctx_gen[2].u_ctx.slot_onu[12][0]$_DFFE_PP0P_", "u_ctx_gen[2].u_ctx.slot_onu[12][2]$_DFFE_PP0P_", "u_ctx_gen[2].u_ctx.slot_onu[12][4]$_DFFE_PP0P_", "u_ctx_gen[2].u_ctx.slot_onu[12][5]$_DFFE_PP0P_", "u_ctx_gen[2].u_ctx.slot_onu[12][6]$_DFFE_PP0P_", "u_ctx_gen[2].u_ctx.slot_onu[12][7]$_DFFE_PP0P_", "u_ctx_gen[2].u_ctx.slot_onu[13][2]$_DFFE_PP0P_", "u_ctx_gen[2].u_ctx.slot_onu[14][0]$_DFFE_PP0P_", "u_ctx_gen[2].u_ctx.slot_onu[15][7]$_DFFE_PP0P_", "u_ctx_gen[2].u_ctx.slot_onu[4][5]$_DFFE_PP0P_", "u_ctx_gen[2].u_ctx.slot_onu[5][6]$_DFFE_PP0P_", "u_ctx_gen[2].u_ctx.slot_onu[7][3]$_DFFE_PP0P_", "u_ctx_gen[2].u_ctx.slot_onu[7][4]$_DFFE_PP0P_", "u_ctx_gen[2].u_ctx.slot_onu[8][7]$_DFFE_PP0P_", "u_ctx_gen[2].u_ctx.slot_onu[9][2]$_DFFE_PP0P_", "u_ingest.word[7]$_DFF_PP0_"]
reason = "cells in the end site of a row on the west or east die edge, whose N-well and pSD reached past the die; the ECO moves each to the nearest free site with every other cell held"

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

# VIEWS OF RELEASE 1.2
[[rebuilt]]
committed = "views/1.2/kolyma_dba.lef"
built = "build/integration/views/kolyma_dba.lef"

[[rebuilt]]
committed = "views/1.2/kolyma_dba_*.lib"
built = "build/integration/views/kolyma_dba_*.lib"

# GOALS OF THE ECO
# The review's map at BURST_LIMIT 8 against the same map at 4.
[[goal]]
figure = "refill_map_cycles_ratio"
value = "bench_refill_map_cycles_limit8 / bench_refill_map_cycles_limit4"
max = 1.05
