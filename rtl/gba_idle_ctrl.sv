module gba_idle_ctrl (
  input  logic       clk,
  input  logic       rst_n,

  // slice tap
  input  logic       link_valid,
  input  logic       empty,
  input  logic       sleep_ack,
  output logic       sleep_req,

  // registers
  input  logic       sleep_enable,
  input  logic [7:0] idle_delay,
  output logic [1:0] state,

  // gate bank
  output logic       wake,
  output logic       keep_closed
);

  logic       valid_q;
  logic       asleep;
  logic [7:0] idle_count;
  logic       idle;
  logic       keep;
  logic       go_drain;

  // link valid beside the tap
  always_ff @(posedge clk) begin
    valid_q <= link_valid;
  end

  assign idle = !valid_q && empty;
  assign keep = sleep_enable && !valid_q && (asleep || empty);
  assign go_drain = sleep_enable && idle && idle_count >= idle_delay;

  // consecutive idle cycles, saturating
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_count <= '0;
    end else if (!idle) begin
      idle_count <= '0;
    end else if (idle_count != 8'hFF) begin
      idle_count <= idle_count + 1'b1;
    end
  end

  // awake, draining (sleep_req), asleep (sleep_req and asleep)
  // A registered valid or empty falling wins over sleep_ack, so a beat taken
  // around the sleep decision is never shut in behind a closed gate.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sleep_req <= 1'b0;
      asleep <= 1'b0;
    end else begin
      sleep_req <= sleep_req ? keep : go_drain;
      asleep <= sleep_req && keep && (asleep || sleep_ack);
    end
  end

  assign state = {asleep, sleep_req && !asleep};

  // wake is valid_q itself, so the wake-up crosses the spine to the gate bank
  // with no logic in front of the wire.
  assign wake = valid_q;
  assign keep_closed = sleep_req && sleep_enable && (asleep || (empty && sleep_ack));

endmodule
