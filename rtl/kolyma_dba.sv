// Dynamic bandwidth allocation engine of one XGS-PON port.
module kolyma_dba
  import kd_pkg::*;
#(
  parameter int TENANTS = 7
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        rpt_valid,
  input  logic [63:0] rpt_data,
  output logic        rpt_ready,
  input  logic        frame_sync,

  output logic        map_valid,
  output logic [63:0] map_data,
  output logic        map_last,
  input  logic        map_ready,

  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out,
  output logic        ring_out_frame,

  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_en,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int SRAMS = 2 * TENANTS + 3;
  localparam int BURST_SRAM = 2 * TENANTS;
  localparam int MAP_SRAM = 2 * TENANTS + 1;

  // CLOCKS AND RESETS
  logic ring_clock;
  logic core_rst_n;
  logic ring_side_rst_n;
  logic tap_rst_n;

  kd_clock_mux u_ring_clock_mux (
    .clk_a   (ring_clk),
    .clk_b   (clk),
    .select  (test_mode),
    .clk_out (ring_clock)
  );

  kd_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  kd_reset_sync u_ring_reset_sync (
    .clk       (ring_clock),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_side_rst_n)
  );

  kd_reset_sync u_tap_reset_sync (
    .clk       (tck),
    .rst_n_in  (trst_n),
    .test_mode (test_mode),
    .rst_n_out (tap_rst_n)
  );

  // Scan chains are stitched in the layout flow; the outputs are tied off until then.
  assign scan_out = 8'h00;

  // MEMORY BIST
  logic             mbist_enable;
  logic             mbist_clock;
  mbist_bus_t       mbist_bus;
  logic [SRAMS-1:0] mbist_fail;
  logic             mbist_done;
  logic             mbist_start;

  kd_mbist_ctrl u_mbist (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_enable  (scan_en),
    .start        (mbist_start),
    .mbist_enable (mbist_enable),
    .mbist_clock  (mbist_clock),
    .bus          (mbist_bus),
    .done         (mbist_done)
  );

  kd_tap #(
    .SRAMS (SRAMS)
  ) u_tap (
    .tck         (tck),
    .trst_n      (tap_rst_n),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .tdo_en      (tdo_en),
    .mbist_start (mbist_start),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail)
  );

  // CONFIGURATION
  logic [15:0] frame_words;
  logic [15:0] min_grant;
  logic [7:0]  burst_limit;
  logic [15:0] cycle_budget;
  logic [7:0]  poll_interval;
  logic [15:0] slice_words [TENANTS];
  logic [15:0] surplus [TENANTS];
  logic [13:0] alloc_base [TENANTS];

  logic            request_valid;
  config_request_t request;
  logic            request_pop;
  logic            response_valid;
  logic [63:0]     response_data;
  logic            response_ready;

  kd_ring_node u_ring (
    .ring_clock     (ring_clock),
    .ring_rst_n     (ring_side_rst_n),
    .ring_in        (ring_in),
    .ring_in_frame  (ring_in_frame),
    .ring_out       (ring_out),
    .ring_out_frame (ring_out_frame),
    .clk            (clk),
    .rst_n          (core_rst_n),
    .request_valid  (request_valid),
    .request        (request),
    .request_pop    (request_pop),
    .response_valid (response_valid),
    .response_data  (response_data),
    .response_ready (response_ready)
  );

  logic                  context_table_valid [TENANTS];
  table_select_t         context_table_select [TENANTS];
  table_request_t        context_table_request [TENANTS];
  logic                  context_table_ready [TENANTS];
  logic                  context_table_rvalid [TENANTS];
  logic [63:0]           context_table_rdata [TENANTS];
  logic                  burst_table_valid;
  table_request_t        burst_table_request;
  logic                  burst_table_ready;
  logic                  burst_table_rvalid;
  logic [63:0]           burst_table_rdata;

  logic        missed_frame;
  logic        overrun;
  logic        report_dropped;
  logic        map_closed;
  logic [15:0] map_cycles;
  logic [15:0] map_entries;

  kd_config_regs #(
    .TENANTS (TENANTS)
  ) u_config (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .request_valid         (request_valid),
    .request               (request),
    .request_pop           (request_pop),
    .response_valid        (response_valid),
    .response_data         (response_data),
    .response_ready        (response_ready),
    .frame_words           (frame_words),
    .min_grant             (min_grant),
    .burst_limit           (burst_limit),
    .cycle_budget          (cycle_budget),
    .poll_interval         (poll_interval),
    .slice_words           (slice_words),
    .surplus               (surplus),
    .alloc_base            (alloc_base),
    .missed_frame          (missed_frame),
    .overrun               (overrun),
    .report_dropped        (report_dropped),
    .map_closed            (map_closed),
    .map_cycles            (map_cycles),
    .map_entries           (map_entries),
    .context_table_valid   (context_table_valid),
    .context_table_select  (context_table_select),
    .context_table_request (context_table_request),
    .context_table_ready   (context_table_ready),
    .context_table_rvalid  (context_table_rvalid),
    .context_table_rdata   (context_table_rdata),
    .burst_table_valid     (burst_table_valid),
    .burst_table_request   (burst_table_request),
    .burst_table_ready     (burst_table_ready),
    .burst_table_rvalid    (burst_table_rvalid),
    .burst_table_rdata     (burst_table_rdata)
  );

  // REPORT INGEST
  logic          report_hold;
  logic          queue_valid [TENANTS];
  report_write_t queue_data [TENANTS];
  logic          queue_pop [TENANTS];
  logic          clearing [TENANTS];

  always_comb begin
    report_hold = mbist_enable;
    for (int t = 0; t < TENANTS; t++) begin
      report_hold = report_hold | clearing[t];
    end
  end

  kd_report_ingest #(
    .TENANTS (TENANTS)
  ) u_ingest (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .rpt_valid      (rpt_valid),
    .rpt_data       (rpt_data),
    .rpt_ready      (rpt_ready),
    .hold           (report_hold),
    .queue_valid    (queue_valid),
    .queue_data     (queue_data),
    .queue_pop      (queue_pop),
    .report_dropped (report_dropped)
  );

  // TENANT CONTEXTS
  logic       map_start;
  logic       map_close;
  logic       poll_map;
  logic       walk_idle [TENANTS];
  logic       candidate_valid [TENANTS];
  candidate_t candidate [TENANTS];
  logic       candidate_credit [TENANTS];
  logic       outcome_valid [TENANTS];
  outcome_t   outcome;
  logic       reoffer_valid [TENANTS];
  offer_t     reoffer [TENANTS];
  logic       reoffer_drop [TENANTS];

  for (genvar t = 0; t < TENANTS; t++) begin : u_ctx_gen
    kd_tenant_context u_ctx (
      .clk              (clk),
      .rst_n            (core_rst_n),
      .test_enable      (scan_en),
      .mbist_clock      (mbist_clock),
      .mbist_enable     (mbist_enable),
      .mbist_bus        (mbist_bus),
      .report_fail      (mbist_fail[t]),
      .contract_fail    (mbist_fail[TENANTS + t]),
      .clearing         (clearing[t]),
      .queue_valid      (queue_valid[t]),
      .queue_data       (queue_data[t]),
      .queue_pop        (queue_pop[t]),
      .table_valid      (context_table_valid[t]),
      .table_select     (context_table_select[t]),
      .table_request    (context_table_request[t]),
      .table_ready      (context_table_ready[t]),
      .table_rvalid     (context_table_rvalid[t]),
      .table_rdata      (context_table_rdata[t]),
      .surplus          (surplus[t]),
      .min_grant        (min_grant),
      .map_start        (map_start),
      .poll_map         (poll_map),
      .map_close        (map_close),
      .walk_idle        (walk_idle[t]),
      .candidate_valid  (candidate_valid[t]),
      .candidate        (candidate[t]),
      .candidate_credit (candidate_credit[t]),
      .outcome_valid    (outcome_valid[t]),
      .outcome          (outcome),
      .reoffer_valid    (reoffer_valid[t]),
      .reoffer          (reoffer[t]),
      .reoffer_drop     (reoffer_drop[t])
    );
  end

  // BURST LOOKUP AND MERGE
  logic                       head_valid;
  logic [$clog2(TENANTS)-1:0] head_tenant;
  offer_t                     head;
  logic                       head_pop [TENANTS];
  logic                       grant_valid;
  grant_t                     grant;
  logic                       builder_hold;

  kd_overhead_stage #(
    .TENANTS (TENANTS)
  ) u_overhead (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .mbist_clock      (mbist_clock),
    .mbist_enable     (mbist_enable),
    .mbist_bus        (mbist_bus),
    .burst_fail       (mbist_fail[BURST_SRAM]),
    .map_start        (map_start),
    .map_close        (map_close),
    .burst_limit      (burst_limit),
    .candidate_valid  (candidate_valid),
    .candidate        (candidate),
    .candidate_credit (candidate_credit),
    .head_valid       (head_valid),
    .head_tenant      (head_tenant),
    .head             (head),
    .head_pop         (head_pop),
    .table_valid      (burst_table_valid),
    .table_request    (burst_table_request),
    .table_ready      (burst_table_ready),
    .table_rvalid     (burst_table_rvalid),
    .table_rdata      (burst_table_rdata)
  );

  kd_merge_arbiter #(
    .TENANTS (TENANTS)
  ) u_arbiter (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .frame_sync     (frame_sync),
    .report_hold    (report_hold),
    .frame_words    (frame_words),
    .min_grant      (min_grant),
    .burst_limit    (burst_limit),
    .cycle_budget   (cycle_budget),
    .poll_interval  (poll_interval),
    .slice_words    (slice_words),
    .alloc_base     (alloc_base),
    .map_start      (map_start),
    .poll_map       (poll_map),
    .map_close      (map_close),
    .walk_idle      (walk_idle),
    .head_valid     (head_valid),
    .head_tenant    (head_tenant),
    .head           (head),
    .head_pop       (head_pop),
    .reoffer_valid  (reoffer_valid),
    .reoffer        (reoffer),
    .reoffer_drop   (reoffer_drop),
    .outcome_valid  (outcome_valid),
    .outcome        (outcome),
    .grant_valid    (grant_valid),
    .grant          (grant),
    .builder_hold   (builder_hold),
    .missed_frame   (missed_frame),
    .overrun        (overrun),
    .map_closed     (map_closed),
    .map_cycles     (map_cycles),
    .map_entries    (map_entries)
  );

  // MAP BUILDER
  kd_map_builder u_map (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .mbist_clock  (mbist_clock),
    .mbist_enable (mbist_enable),
    .mbist_bus    (mbist_bus),
    .map_fail     (mbist_fail[MAP_SRAM +: 2]),
    .grant_valid  (grant_valid),
    .grant        (grant),
    .map_close    (map_close),
    .builder_hold (builder_hold),
    .map_valid    (map_valid),
    .map_data     (map_data),
    .map_last     (map_last),
    .map_ready    (map_ready)
  );

endmodule
