// Read data port register, SEC-DED encoding and staging write data.
module fill_path (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  // R channel pins
  input  logic         m_axi_rvalid,
  input  logic [3:0]   m_axi_rid,
  input  logic [511:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,

  // Port register towards copy control
  input  logic         beat_load,          // m_axi_rready as driven
  output logic         beat_present,       // rvalid seen at the last edge
  output logic         beat_page,
  output logic         beat_error,
  output logic         beat_last,

  // Staging line register
  input  logic         line_load,
  input  logic         inject_first_bit,
  input  logic         inject_second_bit,
  output logic [575:0] write_data
);

  logic [511:0] beat_data;
  logic [1:0]   beat_resp;
  logic [63:0]  check_bytes;

  // PORT REGISTER
  // The beat registers load only while rready is high, so a beat that copy
  // control could not pass on yet stays here.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_present <= 1'b0;
    end else begin
      beat_present <= m_axi_rvalid;
    end
  end

  logic field_clk;

  clock_gate field_gate (
    .clk         (clk),
    .enable      (beat_load),
    .test_enable (scan_en),
    .gated_clk   (field_clk)
  );

  always_ff @(posedge field_clk) begin
    beat_page <= m_axi_rid[0];
    beat_resp <= m_axi_rresp;
    beat_last <= m_axi_rlast;
  end

  assign beat_error = |beat_resp;

  for (genvar lane = 0; lane < 8; lane++) begin : port_lanes
    logic        gated_clk;
    logic [63:0] data;

    clock_gate gate (
      .clk         (clk),
      .enable      (beat_load),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data <= m_axi_rdata[64*lane +: 64];
    end

    assign beat_data[64*lane +: 64] = data;
  end

  // ENCODING
  for (genvar word = 0; word < 8; word++) begin : encoders
    secded_encoder encoder (
      .data  (beat_data[64*word +: 64]),
      .check (check_bytes[8*word +: 8])
    );
  end

  // LINE REGISTER
  for (genvar lane = 0; lane < 9; lane++) begin : line_lanes
    logic        gated_clk;
    logic [63:0] lane_data;
    logic [63:0] data;

    if (lane == 0) begin : injected
      // Error injection flips data bits after encoding
      assign lane_data = beat_data[63:0] ^ {62'd0, inject_second_bit, inject_first_bit};
    end else if (lane < 8) begin : plain
      assign lane_data = beat_data[64*lane +: 64];
    end else begin : checks
      assign lane_data = check_bytes;
    end

    clock_gate gate (
      .clk         (clk),
      .enable      (line_load),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data <= lane_data;
    end

    assign write_data[64*lane +: 64] = data;
  end

endmodule
