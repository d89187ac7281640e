// Contract SRAM macro that keeps one watched bit of one watched word.
// Every other bit it reads comes from free data of the harness, named by
// WATCH_SOURCE. Ports, bit mask, BIST multiplexer and output register follow
// the kit's behavioural model.
module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  logic [7:0]  address;
  logic [63:0] data;
  logic [63:0] mask;
  logic        select;
  logic        write;
  logic        read;
  logic        clock;
  logic        hit;
  logic        kept;
  logic        word;        // watched bit of the watched word
  logic        stored;
  logic        read_bit;
  logic        from_bist;   // output register loaded by a BIST read
  logic        from_watch;  // output register loaded by a BIST read of the watched word

  // BIST MULTIPLEXER
  assign address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  assign mask = A_BIST_EN ? A_BIST_BM : A_BM;
  assign select = A_BIST_EN ? A_BIST_MEN : A_MEN;
  assign write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  assign read = A_BIST_EN ? A_BIST_REN : A_REN;
  assign clock = A_BIST_EN ? A_BIST_CLK : A_CLK;

  assign hit = address == `WATCH_SOURCE.watch;
  assign kept = hit && mask[`WATCH_SOURCE.watch_bit];

  // The fault case reads the watched bit as 0, a stuck-at cell
`ifdef STUCK_CELL
  assign stored = 1'b0;
`else
  assign stored = word;
`endif

  // ARRAY
  always_ff @(posedge clock) begin
    if (select && write) begin
      if (kept) begin
        word <= data[`WATCH_SOURCE.watch_bit];
      end
      if (read) begin
        read_bit <= kept ? data[`WATCH_SOURCE.watch_bit] : hit ? stored : `WATCH_SOURCE.other_bit;
        from_bist <= A_BIST_EN;
        from_watch <= A_BIST_EN && hit;
      end
    end else if (select && read) begin
      read_bit <= hit ? stored : `WATCH_SOURCE.other_bit;
      from_bist <= A_BIST_EN;
      from_watch <= A_BIST_EN && hit;
    end
  end

  // OUTPUT
  // Every bit but the watched one is free
  always_comb begin
    A_DOUT = `WATCH_SOURCE.other_data;
    A_DOUT[`WATCH_SOURCE.watch_bit] = read_bit;
  end

endmodule
