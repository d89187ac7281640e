// Shared widths and record formats of the allocation datapath.
package kd_pkg;

  // TABLE ENTRIES
  typedef struct packed {
    logic [15:0] occupancy;
    logic [7:0]  age;
    logic [7:0]  onu;
  } report_entry_t;

  typedef struct packed {
    logic [15:0] assured;
    logic [15:0] peak;
    logic [15:0] weight;
    logic [15:0] deficit;
  } contract_entry_t;

  typedef struct packed {
    logic [13:0] reserved;
    logic [1:0]  profile;
    logic [7:0]  preamble;
    logic [7:0]  guard;
  } burst_entry_t;

  // INGEST TO CONTEXT
  typedef struct packed {
    logic [7:0]    index;
    report_entry_t entry;
  } report_write_t;

  // CONTEXT TO OVERHEAD STAGE
  localparam int TAG_BITS = 4;           // candidate table of 16 entries
  localparam int CANDIDATE_CREDITS = 4;  // candidate buffer a tenant in the overhead stage
  localparam int HEAD_DEPTH = 4;         // head queue a tenant in the arbiter

  typedef struct packed {
    logic [TAG_BITS-1:0] tag;
    logic [7:0]          index;
    logic [7:0]          onu;
    logic [15:0]         size;
  } candidate_t;

  // OVERHEAD STAGE TO ARBITER, AND RE-OFFERS
  typedef struct packed {
    candidate_t  candidate;
    logic [8:0]  overhead;  // guard plus preamble of the ONU
    logic [1:0]  profile;
  } offer_t;

  // ARBITER TO CONTEXT
  typedef struct packed {
    logic [TAG_BITS-1:0] tag;
    logic                accepted;
    logic [15:0]         placed;  // words of the accepted offer
    logic [15:0]         room;    // on a reject: room left less the ONU's overhead
    logic [8:0]          overhead;
    logic [1:0]          profile;
  } outcome_t;

  // ARBITER TO MAP BUILDER, before the HEC
  typedef struct packed {
    logic [13:0] alloc_id;
    logic        dbru;
    logic        ploamu;
    logic [15:0] start_time;
    logic [15:0] grant_size;
    logic        fwi;
    logic [1:0]  profile;
  } grant_t;

  // CONFIGURATION ACCESS, core side of the ring crossing
  typedef struct packed {
    logic        write;
    logic [15:0] address;
    logic [63:0] data;
  } config_request_t;

  // TABLE ACCESS FROM THE CONFIGURATION REGISTERS
  typedef enum logic [1:0] {
    TABLE_CONTRACT = 2'd0,
    TABLE_REPORT_ONU = 2'd1,
    TABLE_BURST = 2'd2
  } table_select_t;

  typedef struct packed {
    logic        write;
    logic [7:0]  index;
    logic [63:0] data;
  } table_request_t;

  // MEMORY BIST BROADCAST
  typedef enum logic [1:0] {
    MBIST_IDLE = 2'd0,
    MBIST_WRITE = 2'd1,
    MBIST_READ = 2'd2
  } mbist_op_t;

  typedef struct packed {
    mbist_op_t  op;
    logic [8:0] address;
    logic       data;     // background bit, copied to every data bit
    logic       compare;  // the read of this cycle is checked against data
  } mbist_bus_t;

endpackage
