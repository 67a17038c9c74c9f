module gba_cluster
  import gba_pkg::*;
(
  // clocks and resets
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     pclk,
  input  logic                     presetn,

  // apb
  input  logic [11:0]              paddr,
  input  logic                     psel,
  input  logic                     penable,
  input  logic                     pwrite,
  input  logic [31:0]              pwdata,
  input  logic [3:0]               pstrb,
  output logic [31:0]              prdata,
  output logic                     pready,
  output logic                     pslverr,

  // scan
  input  logic                     scan_en,
  input  logic [SCAN_CHAINS-1:0]   scan_in,
  output logic [SCAN_CHAINS-1:0]   scan_out,

  // link 0
  input  logic                     link0_valid,
  output logic                     link0_ready,
  input  logic [LANES*KEY_W-1:0]   link0_key,
  input  logic [LANES*VALUE_W-1:0] link0_value,
  input  logic [LANES-1:0]         link0_row_valid,
  input  logic                     link0_eos,

  // link 1
  input  logic                     link1_valid,
  output logic                     link1_ready,
  input  logic [LANES*KEY_W-1:0]   link1_key,
  input  logic [LANES*VALUE_W-1:0] link1_value,
  input  logic [LANES-1:0]         link1_row_valid,
  input  logic                     link1_eos,

  // link 2
  input  logic                     link2_valid,
  output logic                     link2_ready,
  input  logic [LANES*KEY_W-1:0]   link2_key,
  input  logic [LANES*VALUE_W-1:0] link2_value,
  input  logic [LANES-1:0]         link2_row_valid,
  input  logic                     link2_eos,

  // link 3
  input  logic                     link3_valid,
  output logic                     link3_ready,
  input  logic [LANES*KEY_W-1:0]   link3_key,
  input  logic [LANES*VALUE_W-1:0] link3_value,
  input  logic [LANES-1:0]         link3_row_valid,
  input  logic                     link3_eos,

  // link 4
  input  logic                     link4_valid,
  output logic                     link4_ready,
  input  logic [LANES*KEY_W-1:0]   link4_key,
  input  logic [LANES*VALUE_W-1:0] link4_value,
  input  logic [LANES-1:0]         link4_row_valid,
  input  logic                     link4_eos,

  // link 5
  input  logic                     link5_valid,
  output logic                     link5_ready,
  input  logic [LANES*KEY_W-1:0]   link5_key,
  input  logic [LANES*VALUE_W-1:0] link5_value,
  input  logic [LANES-1:0]         link5_row_valid,
  input  logic                     link5_eos,

  // link 6
  input  logic                     link6_valid,
  output logic                     link6_ready,
  input  logic [LANES*KEY_W-1:0]   link6_key,
  input  logic [LANES*VALUE_W-1:0] link6_value,
  input  logic [LANES-1:0]         link6_row_valid,
  input  logic                     link6_eos,

  // link 7
  input  logic                     link7_valid,
  output logic                     link7_ready,
  input  logic [LANES*KEY_W-1:0]   link7_key,
  input  logic [LANES*VALUE_W-1:0] link7_value,
  input  logic [LANES-1:0]         link7_row_valid,
  input  logic                     link7_eos,

  // stream 0
  output logic                     m0_axis_tvalid,
  input  logic                     m0_axis_tready,
  output logic [AXIS_W-1:0]        m0_axis_tdata,
  output logic                     m0_axis_tlast,
  output logic [SLICE_ID_W-1:0]    m0_axis_tid,

  // stream 1
  output logic                     m1_axis_tvalid,
  input  logic                     m1_axis_tready,
  output logic [AXIS_W-1:0]        m1_axis_tdata,
  output logic                     m1_axis_tlast,
  output logic [SLICE_ID_W-1:0]    m1_axis_tid
);

  logic                     top_rst_n;
  logic [SLICES-1:0]        slice_rst_n;
  logic [SLICES-1:0]        slice_clk;

  // links
  logic [SLICES-1:0]        link_valid;
  logic [SLICES-1:0]        link_ready;
  logic [LANES*KEY_W-1:0]   link_key [SLICES];
  logic [LANES*VALUE_W-1:0] link_value [SLICES];
  logic [LANES-1:0]         link_row_valid [SLICES];
  logic [SLICES-1:0]        link_eos;

  assign link_valid = {link7_valid, link6_valid, link5_valid, link4_valid,
                       link3_valid, link2_valid, link1_valid, link0_valid};
  assign link_eos = {link7_eos, link6_eos, link5_eos, link4_eos,
                     link3_eos, link2_eos, link1_eos, link0_eos};
  assign {link7_ready, link6_ready, link5_ready, link4_ready,
          link3_ready, link2_ready, link1_ready, link0_ready} = link_ready;

  assign link_key[0] = link0_key;
  assign link_key[1] = link1_key;
  assign link_key[2] = link2_key;
  assign link_key[3] = link3_key;
  assign link_key[4] = link4_key;
  assign link_key[5] = link5_key;
  assign link_key[6] = link6_key;
  assign link_key[7] = link7_key;

  assign link_value[0] = link0_value;
  assign link_value[1] = link1_value;
  assign link_value[2] = link2_value;
  assign link_value[3] = link3_value;
  assign link_value[4] = link4_value;
  assign link_value[5] = link5_value;
  assign link_value[6] = link6_value;
  assign link_value[7] = link7_value;

  assign link_row_valid[0] = link0_row_valid;
  assign link_row_valid[1] = link1_row_valid;
  assign link_row_valid[2] = link2_row_valid;
  assign link_row_valid[3] = link3_row_valid;
  assign link_row_valid[4] = link4_row_valid;
  assign link_row_valid[5] = link5_row_valid;
  assign link_row_valid[6] = link6_row_valid;
  assign link_row_valid[7] = link7_row_valid;

  // reset pipeline
  gba_reset_pipe u_reset_pipe (
    .clk        (clk),
    .rst_n      (rst_n),
    .top_rst_n  (top_rst_n),
    .slice_rst_n(slice_rst_n)
  );

  // apb, bridge and registers
  logic                launch;
  logic                capture;
  logic                acknowledged;
  logic [31:0]         response_rdata;
  logic                response_error;
  logic                access;
  logic [9:0]          access_addr;
  logic                access_write;
  logic [31:0]         access_wdata;
  logic [3:0]          access_strb;
  logic [31:0]         access_rdata;
  logic                access_error;
  logic [SLICES-1:0]   sleep_enable;
  logic [7:0]          idle_delay;
  logic [2*SLICES-1:0] slice_state;
  logic [OOO_W-1:0]    slice_ooo_count [SLICES];

  gba_apb_if u_apb_if (
    .pclk          (pclk),
    .presetn       (presetn),
    .scan_en       (scan_en),
    .psel          (psel),
    .penable       (penable),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .launch        (launch),
    .capture       (capture),
    .acknowledged  (acknowledged),
    .response_rdata(response_rdata),
    .response_error(response_error)
  );

  gba_cdc_bridge u_bridge (
    .scan_en       (scan_en),
    .pclk          (pclk),
    .presetn       (presetn),
    .launch        (launch),
    .capture       (capture),
    .launch_addr   (paddr[11:2]),
    .launch_write  (pwrite),
    .launch_wdata  (pwdata),
    .launch_strb   (pstrb),
    .acknowledged  (acknowledged),
    .response_rdata(response_rdata),
    .response_error(response_error),
    .clk           (clk),
    .rst_n         (top_rst_n),
    .access        (access),
    .access_addr   (access_addr),
    .access_write  (access_write),
    .access_wdata  (access_wdata),
    .access_strb   (access_strb),
    .access_rdata  (access_rdata),
    .access_error  (access_error)
  );

  gba_regs u_regs (
    .clk         (clk),
    .rst_n       (top_rst_n),
    .scan_en     (scan_en),
    .access      (access),
    .write       (access_write),
    .addr        (access_addr),
    .wdata       (access_wdata),
    .strb        (access_strb),
    .rdata       (access_rdata),
    .error       (access_error),
    .ooo_count   (slice_ooo_count),
    .slice_state (slice_state),
    .sleep_enable(sleep_enable),
    .idle_delay  (idle_delay)
  );

  // slices with their idle controllers
  logic [SLICES-1:0] wake;
  logic [SLICES-1:0] keep_closed;
  logic [SLICES-1:0] slice_out_valid;
  logic [SLICES-1:0] slice_out_ready;
  logic [ROW_W-1:0]  slice_out_data [SLICES];
  logic [SLICES-1:0] slice_out_last;

  gba_gate_bank u_gate_bank (
    .clk        (clk),
    .rst_n      (top_rst_n),
    .scan_en    (scan_en),
    .wake       (wake),
    .keep_closed(keep_closed),
    .slice_clk  (slice_clk)
  );

  for (genvar i = 0; i < SLICES; i++) begin : g_slice
    logic sleep_req;
    logic sleep_ack;
    logic empty;
    logic in_ready;

    // The slice clears its in_ready at the first edge at which it samples its
    // reset low, so the port shows the value from the edge before. The tap's
    // reset register is low one edge earlier, so no beat transfers at an edge
    // at which the slice is in reset (interface, section Resets).
    assign link_ready[i] = in_ready && slice_rst_n[i];

    gba_idle_ctrl u_idle_ctrl (
      .clk         (clk),
      .rst_n       (top_rst_n),
      .link_valid  (link_valid[i]),
      .empty       (empty),
      .sleep_ack   (sleep_ack),
      .sleep_req   (sleep_req),
      .sleep_enable(sleep_enable[i]),
      .idle_delay  (idle_delay),
      .state       (slice_state[2*i +: 2]),
      .wake        (wake[i]),
      .keep_closed (keep_closed[i])
    );

    gba_slice u_slice (
      .clk         (slice_clk[i]),
      .rst_n       (slice_rst_n[i]),
      .in_valid    (link_valid[i]),
      .in_ready    (in_ready),
      .in_key      (link_key[i]),
      .in_value    (link_value[i]),
      .in_row_valid(link_row_valid[i]),
      .in_eos      (link_eos[i]),
      .out_valid   (slice_out_valid[i]),
      .out_ready   (slice_out_ready[i]),
      .out_data    (slice_out_data[i]),
      .out_last    (slice_out_last[i]),
      .sleep_req   (sleep_req),
      .sleep_ack   (sleep_ack),
      .empty       (empty),
      .ooo_count   (slice_ooo_count[i]),
      .scan_en     (scan_en),
      .scan_in     (scan_in[SLICE_CHAINS*i +: SLICE_CHAINS]),
      .scan_out    (scan_out[SLICE_CHAINS*i +: SLICE_CHAINS])
    );
  end

  // merge chains, slices 0 to 3 onto stream 0 and 4 to 7 onto stream 1
  logic [1:0]            axis_tvalid;
  logic [1:0]            axis_tready;
  logic [AXIS_W-1:0]     axis_tdata [2];
  logic [1:0]            axis_tlast;
  logic [SLICE_ID_W-1:0] axis_tid [2];

  // Each hop carries the row, its last flag and the position of its slice in
  // the chain, with only as many position bits as the hop can see.
  for (genvar s = 0; s < 2; s++) begin : g_stream
    localparam int FIRST = 4 * s;

    logic             hop0_valid;
    logic             hop0_ready;
    logic [ROW_W:0]   hop0_data;
    logic             hop1_valid;
    logic             hop1_ready;
    logic [ROW_W+1:0] hop1_data;
    logic             hop2_valid;
    logic             hop2_ready;
    logic [ROW_W+2:0] hop2_data;
    logic             hop3_valid;
    logic             hop3_ready;
    logic [ROW_W+2:0] hop3_data;

    // nothing lies upstream of the first slice, so its hop is a plain skid
    gba_skid #(
      .WIDTH(ROW_W + 1)
    ) u_hop0 (
      .clk      (clk),
      .rst_n    (top_rst_n),
      .scan_en  (scan_en),
      .in_valid (slice_out_valid[FIRST]),
      .in_ready (slice_out_ready[FIRST]),
      .in_data  ({slice_out_last[FIRST], slice_out_data[FIRST]}),
      .out_valid(hop0_valid),
      .out_ready(hop0_ready),
      .out_data (hop0_data)
    );

    gba_merge_hop #(
      .UPSTREAM(1),
      .WIDTH   (ROW_W + 2)
    ) u_hop1 (
      .clk       (clk),
      .rst_n     (top_rst_n),
      .scan_en   (scan_en),
      .pass_valid(hop0_valid),
      .pass_ready(hop0_ready),
      .pass_data ({1'b0, hop0_data}),
      .own_valid (slice_out_valid[FIRST+1]),
      .own_ready (slice_out_ready[FIRST+1]),
      .own_data  ({1'b1, slice_out_last[FIRST+1], slice_out_data[FIRST+1]}),
      .out_valid (hop1_valid),
      .out_ready (hop1_ready),
      .out_data  (hop1_data)
    );

    gba_merge_hop #(
      .UPSTREAM(2),
      .WIDTH   (ROW_W + 3)
    ) u_hop2 (
      .clk       (clk),
      .rst_n     (top_rst_n),
      .scan_en   (scan_en),
      .pass_valid(hop1_valid),
      .pass_ready(hop1_ready),
      .pass_data ({1'b0, hop1_data}),
      .own_valid (slice_out_valid[FIRST+2]),
      .own_ready (slice_out_ready[FIRST+2]),
      .own_data  ({2'd2, slice_out_last[FIRST+2], slice_out_data[FIRST+2]}),
      .out_valid (hop2_valid),
      .out_ready (hop2_ready),
      .out_data  (hop2_data)
    );

    gba_merge_hop #(
      .UPSTREAM(3),
      .WIDTH   (ROW_W + 3)
    ) u_hop3 (
      .clk       (clk),
      .rst_n     (top_rst_n),
      .scan_en   (scan_en),
      .pass_valid(hop2_valid),
      .pass_ready(hop2_ready),
      .pass_data (hop2_data),
      .own_valid (slice_out_valid[FIRST+3]),
      .own_ready (slice_out_ready[FIRST+3]),
      .own_data  ({2'd3, slice_out_last[FIRST+3], slice_out_data[FIRST+3]}),
      .out_valid (hop3_valid),
      .out_ready (hop3_ready),
      .out_data  (hop3_data)
    );

    // stream output at the east edge
    gba_axis_out #(
      .STREAM(s)
    ) u_axis_out (
      .clk        (clk),
      .rst_n      (top_rst_n),
      .scan_en    (scan_en),
      .in_valid   (hop3_valid),
      .in_ready   (hop3_ready),
      .in_row     (hop3_data[ROW_W-1:0]),
      .in_last    (hop3_data[ROW_W]),
      .in_position(hop3_data[ROW_W+2:ROW_W+1]),
      .tvalid     (axis_tvalid[s]),
      .tready     (axis_tready[s]),
      .tdata      (axis_tdata[s]),
      .tlast      (axis_tlast[s]),
      .tid        (axis_tid[s])
    );
  end

  assign axis_tready = {m1_axis_tready, m0_axis_tready};
  assign {m1_axis_tvalid, m0_axis_tvalid} = axis_tvalid;
  assign {m1_axis_tlast, m0_axis_tlast} = axis_tlast;
  assign m0_axis_tdata = axis_tdata[0];
  assign m1_axis_tdata = axis_tdata[1];
  assign m0_axis_tid = axis_tid[0];
  assign m1_axis_tid = axis_tid[1];

  // scan
  // The slice chains pass through. The top's own chains (bits 16 to 19) are
  // stitched after placement and read 0 until then.
  assign scan_out[SCAN_CHAINS-1:SLICES*SLICE_CHAINS] = '0;

endmodule
