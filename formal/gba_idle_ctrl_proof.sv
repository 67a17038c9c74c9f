module gba_idle_ctrl_proof (
  input logic       clk,
  input logic       rst_n,
  input logic       link_valid,
  input logic       fifo_room,
  input logic       drained,
  input logic       sleep_enable,
  input logic [7:0] idle_delay
);

  // The specification asks for 32 edges of rst_n. The proof assumes two,
  // which covers every longer reset. With one, the controller leaves reset at
  // the edge at which the slice takes its own and can see a stale sleep_ack.
  localparam int RESET_EDGES = 2;

  logic       top_rst_n;
  logic [7:0] slice_rst_n;
  logic       sleep_req;
  logic [1:0] state;
  logic       wake;
  logic       keep_closed;
  logic       mutant_sleep_req;
  logic [1:0] mutant_state;
  logic       mutant_wake;
  logic       mutant_keep_closed;
  logic       gate_enable;
  logic       in_ready;
  logic       empty;
  logic       sleep_ack;
  logic       holding;

  // history for the rules
  logic       started = 1'b0;
  logic       slice_started = 1'b0;
  logic [1:0] reset_edges = '0;
  logic       link_waiting = 1'b0;
  logic       top_reset_q = 1'b0;
  logic       sleep_enable_q = 1'b0;
  logic       sleep_enable_moved = 1'b0;
  logic [1:0] state_q = '0;

  gba_reset_pipe u_reset_pipe (
    .clk        (clk),
    .rst_n      (rst_n),
    .top_rst_n  (top_rst_n),
    .slice_rst_n(slice_rst_n)
  );

  gba_idle_ctrl u_idle_ctrl (
    .clk         (clk),
    .rst_n       (top_rst_n),
    .link_valid  (link_valid),
    .empty       (empty),
    .sleep_ack   (sleep_ack),
    .sleep_req   (sleep_req),
    .sleep_enable(sleep_enable),
    .idle_delay  (idle_delay),
    .state       (state),
    .wake        (wake),
    .keep_closed (keep_closed)
  );

  gba_idle_ctrl_mutant u_mutant (
    .clk         (clk),
    .rst_n       (top_rst_n),
    .link_valid  (link_valid),
    .empty       (empty),
    .sleep_ack   (sleep_ack),
    .sleep_req   (mutant_sleep_req),
    .sleep_enable(sleep_enable),
    .idle_delay  (idle_delay),
    .state       (mutant_state),
    .wake        (mutant_wake),
    .keep_closed (mutant_keep_closed)
  );

  // gate-enable register of the gate bank
  always_ff @(posedge clk) begin
    if (!top_rst_n) begin
      gate_enable <= 1'b1;
    end else begin
      gate_enable <= wake | ~keep_closed;
    end
  end

  // Slice 1 as the Cilacapa-GBA interface defines its ports, sections Link
  // and Empty and sleep handshake, clocked only through its open gate.
  // holding stands for a beat or finished row in any part that empty lists.
  // Only a transferred beat fills them, and they drain when the slice
  // chooses, so every slice behaviour is one of this model's.
  always_ff @(posedge clk) begin
    if (gate_enable) begin
      if (!slice_rst_n[1]) begin
        in_ready <= 1'b0;
        empty <= 1'b1;
        sleep_ack <= 1'b0;
        holding <= 1'b0;
      end else begin
        in_ready <= !sleep_req && fifo_room;
        empty <= !holding;
        sleep_ack <= sleep_req && !in_ready && !holding;
        holding <= (link_valid && in_ready) || (holding && !drained);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!top_rst_n) started <= 1'b1;
    if (gate_enable && !slice_rst_n[1]) slice_started <= 1'b1;
    reset_edges <= rst_n ? 2'd0 : (reset_edges == 2'(RESET_EDGES) ? reset_edges : reset_edges + 1'b1);
    link_waiting <= link_valid && !in_ready;
    top_reset_q <= !top_rst_n;
    sleep_enable_q <= sleep_enable;
    sleep_enable_moved <= sleep_enable != sleep_enable_q;
    state_q <= state;
  end

  // input rules
  always_comb begin
    // Cilacapa-GBA specification, section Resets: rst_n is asserted at
    // power-up and held for its minimum length
    if (!started) assume (!rst_n);
    if (reset_edges != 0 && reset_edges < 2'(RESET_EDGES)) assume (!rst_n);

    // Cilacapa-GBA interface, section Link: a raised valid is held until its
    // beat transfers
`ifndef LINK_VALID_WITHDRAWN
    if (link_waiting) assume (link_valid);
`endif

    // Cilacapa-GBA interface, sections Idle controller, Registers and APB
    // access timing: sleep_enable is CTRL bit i, which only a performed write
    // or the register bank's reset changes, and performed writes are at least
    // seven pclk cycles apart
    if (!top_reset_q && sleep_enable_moved) assume (sleep_enable == sleep_enable_q);
  end

  // the asleep term without sleep_req, from the controller's ports
  logic asleep_term;

  assign asleep_term = sleep_enable && !wake && (state[1] || empty) && (state[1] || sleep_ack);

  always_comb begin
    if (started) begin
      same_outputs: assert ({mutant_sleep_req, mutant_state, mutant_wake, mutant_keep_closed}
                            == {sleep_req, state, wake, keep_closed});
      if (top_rst_n) begin
        term_needs_sleep_req: assert (!asleep_term || sleep_req);
      end
      gate_closed_when_asleep: assert (gate_enable == (state != 2'd2));
    end
    if (slice_started) begin
      no_ready_behind_closed_gate: assert (gate_enable || !in_ready);
    end
  end

  // states in which the term is evaluated
  always_comb begin
    if (started && top_rst_n) begin
      draining_to_asleep: cover (state == 2'd1 && asleep_term);
      asleep_kept: cover (state == 2'd2 && asleep_term);
      ack_after_draining: cover (!sleep_req && sleep_ack && state_q == 2'd1);
      ack_after_asleep: cover (!sleep_req && sleep_ack && state_q == 2'd2);
      ack_held_by_valid: cover (!sleep_req && sleep_ack && empty && sleep_enable && wake);
      ack_held_by_enable: cover (!sleep_req && sleep_ack && empty && !wake && !sleep_enable);
    end
  end

endmodule
