module gba_merge_hop #(
  parameter int UPSTREAM = 1,
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // passing stream
  input  logic             pass_valid,
  output logic             pass_ready,
  input  logic [WIDTH-1:0] pass_data,

  // own slice
  input  logic             own_valid,
  output logic             own_ready,
  input  logic [WIDTH-1:0] own_data,

  // downstream
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  localparam int CREDIT_W = $clog2(UPSTREAM + 1);

  logic                room;
  logic                own_turn;
  logic                take_own;
  logic [CREDIT_W-1:0] credit;

  // arbitration
  // The readies use only registers of this hop and the two valids, because the
  // slice pops its output skid directly with own_ready.
  assign own_turn = credit == CREDIT_W'(UPSTREAM);
  assign take_own = own_valid && (own_turn || !pass_valid);
  assign own_ready = room && (own_turn || !pass_valid);
  assign pass_ready = room && !(own_turn && own_valid);

  // passing rows earn credit up to UPSTREAM, the own slice spends it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= '0;
    end else if (room && take_own) begin
      credit <= '0;
    end else if (room && pass_valid && !own_turn) begin
      credit <= credit + 1'b1;
    end
  end

  // skid register
  gba_skid #(
    .WIDTH(WIDTH)
  ) u_skid (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .in_valid (own_valid || pass_valid),
    .in_ready (room),
    .in_data  (take_own ? own_data : pass_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data (out_data)
  );

endmodule
