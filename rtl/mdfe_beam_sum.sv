// Adder tree over the lane products, one complex beam per cycle
//
// The first stage compresses the lane products to four carry-save rows, the second adds them into
// the 29-bit beam. Each product's sign bit is inverted so that the rows need no sign extension, and
// the final adder takes back the constant that this leaves. With fewer than 16 lanes the beam register also
// collects the channel groups of a zone, and the beam is valid after the last group.

module mdfe_beam_sum #(
  parameter  int LANES  = 16,
  localparam int GROUPS = 16 / LANES
) (
  input  logic              clk,
  input  logic              core_rst_n,
  input  logic              scan_en,
  input  logic              stall,

  input  logic [25*LANES-1:0] product_i,
  input  logic [25*LANES-1:0] product_q,
  input  logic              sum_valid,
  input  logic              sum_group_first,
  input  logic              sum_group_last,
  input  logic [2:0]        sum_zone,
  input  logic [5:0]        sum_range,
  input  logic [6:0]        sum_doppler,
  input  logic              sum_last,

  output logic              beam_valid,
  output logic [28:0]       beam_i,
  output logic [28:0]       beam_q,
  output logic [2:0]        beam_zone,
  output logic [5:0]        beam_range,
  output logic [6:0]        beam_doppler,
  output logic              beam_last,
  output logic              beam_busy
);

  logic unit_clk;

  // -LANES * 2^24 modulo 2^29
  localparam logic [28:0] SIGN_CONSTANT = (LANES == 16) ? 29'h1000_0000 :
                                          (LANES == 8)  ? 29'h1800_0000 : 29'h1C00_0000;

  // 3:2 compressor, {carry, sum}
  function automatic logic [57:0] add3(input logic [28:0] a, input logic [28:0] b, input logic [28:0] c);
    logic [28:0] majority;
    majority = (a & b) | (a & c) | (b & c);
    return {majority[27:0], 1'b0, a ^ b ^ c};
  endfunction

  // LANES products and the constant to four rows
  function automatic logic [3:0][28:0] compress_lanes(input logic [25*LANES-1:0] products);
    logic [16:0][28:0]    rows;
    logic [11:0][28:0]    first;
    logic [7:0][28:0]     second;
    logic [5:0][28:0]     third;
    logic [3:0][28:0]     result;
    rows = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      rows[lane] = {4'd0, ~products[25*lane+24], products[25*lane +: 24]};
    end
    first = '0;
    second = '0;
    third = '0;
    if (LANES == 16) begin
      for (int g = 0; g < 5; g++) begin
        {first[2*g+1], first[2*g]} = add3(rows[3*g], rows[3*g+1], rows[3*g+2]);
      end
      first[10] = rows[15];
      for (int g = 0; g < 4; g++) begin
        {second[2*g+1], second[2*g]} = add3(first[3*g], first[3*g+1], first[3*g+2]);
      end
      {third[1], third[0]} = add3(second[0], second[1], second[2]);
      {third[3], third[2]} = add3(second[3], second[4], second[5]);
      third[4] = second[6];
      third[5] = second[7];
      {result[1], result[0]} = add3(third[0], third[1], third[2]);
      {result[3], result[2]} = add3(third[3], third[4], third[5]);
    end else if (LANES == 8) begin
      for (int g = 0; g < 3; g++) begin
        {third[2*g+1], third[2*g]} = add3(rows[3*g], rows[3*g+1], rows[3*g+2]);
      end
      {result[1], result[0]} = add3(third[0], third[1], third[2]);
      {result[3], result[2]} = add3(third[3], third[4], third[5]);
    end else begin
      {result[1], result[0]} = add3(rows[0], rows[1], rows[2]);
      result[2] = rows[3];
      result[3] = '0;
    end
    return result;
  endfunction

  // Four rows and the running group sum to the beam
  function automatic logic [28:0] finish(input logic [3:0][28:0] rows, input logic [28:0] running);
    logic [57:0] first;
    logic [57:0] second;
    logic [57:0] third;
    first = add3(rows[0], rows[1], rows[2]);
    second = add3(first[28:0], first[57:29], rows[3]);
    if (GROUPS == 1) begin
      return second[28:0] + second[57:29] + SIGN_CONSTANT;
    end
    third = add3(second[28:0], second[57:29], running);
    return third[28:0] + third[57:29] + SIGN_CONSTANT;
  endfunction

  // Compression stage
  //
  // Only the span of each row that the tree can set is stored. Below it a row holds carries that
  // are zero, above it the columns are too short to reach; with 4 lanes the fourth row is empty.

  localparam int STORED_ROWS = (LANES == 4) ? 3 : 4;
  localparam logic [3:0][4:0] ROW_LOW  = (LANES == 16) ? {5'd3, 5'd0, 5'd1, 5'd0} :
                                         (LANES == 8)  ? {5'd2, 5'd0, 5'd1, 5'd0} : {5'd0, 5'd0, 5'd1, 5'd0};
  localparam logic [3:0][4:0] ROW_HIGH = (LANES == 16) ? {5'd26, 5'd26, 5'd27, 5'd26} :
                                         (LANES == 8)  ? {5'd26, 5'd25, 5'd25, 5'd25} : {5'd0, 5'd24, 5'd25, 5'd24};

  logic             rows_clk;
  logic             rows_valid_q;
  logic [3:0][28:0] compressed_i;
  logic [3:0][28:0] compressed_q;
  logic [3:0][28:0] rows_i_q;
  logic [3:0][28:0] rows_q_q;
  logic [2:0]       rows_zone_q;
  logic [5:0]       rows_range_q;
  logic [6:0]       rows_doppler_q;
  logic             rows_beam_last_q;
  logic             rows_last;

  assign compressed_i = compress_lanes(product_i);
  assign compressed_q = compress_lanes(product_q);

  mdfe_clock_gate u_gate_rows (
    .clk       (unit_clk),
    .enable    (sum_valid & ~stall),
    .scan_en   (scan_en),
    .gated_clk (rows_clk)
  );

  for (genvar row = 0; row < 4; row++) begin : g_row
    localparam int LOW = int'(ROW_LOW[row]);
    localparam int HIGH = int'(ROW_HIGH[row]);

    if (row < STORED_ROWS) begin : g_stored
      logic [HIGH:LOW] span_i_q;
      logic [HIGH:LOW] span_q_q;

      always_ff @(posedge rows_clk) begin
        span_i_q <= compressed_i[row][HIGH:LOW];
        span_q_q <= compressed_q[row][HIGH:LOW];
      end

      assign rows_i_q[row] = 29'(span_i_q) << LOW;
      assign rows_q_q[row] = 29'(span_q_q) << LOW;
    end else begin : g_empty
      assign rows_i_q[row] = 29'd0;
      assign rows_q_q[row] = 29'd0;
    end
  end

  always_ff @(posedge rows_clk) begin
    rows_zone_q <= sum_zone;
    rows_range_q <= sum_range;
    rows_doppler_q <= sum_doppler;
    rows_beam_last_q <= sum_last;
  end

  // Beam register

  logic        beam_clk;
  logic        beam_valid_q;
  logic [28:0] beam_i_q;
  logic [28:0] beam_q_q;
  logic [2:0]  beam_zone_q;
  logic [5:0]  beam_range_q;
  logic [6:0]  beam_doppler_q;
  logic        beam_last_q;
  logic [28:0] running_i;
  logic [28:0] running_q;

  if (GROUPS == 1) begin : g_single
    assign rows_last = 1'b1;
    assign running_i = 29'd0;
    assign running_q = 29'd0;
  end else begin : g_grouped
    logic rows_first_q;
    logic rows_last_q;

    always_ff @(posedge rows_clk) begin
      rows_first_q <= sum_group_first;
      rows_last_q <= sum_group_last;
    end

    assign rows_last = rows_last_q;
    assign running_i = rows_first_q ? 29'd0 : beam_i_q;
    assign running_q = rows_first_q ? 29'd0 : beam_q_q;
  end

  mdfe_clock_gate u_gate_beam (
    .clk       (unit_clk),
    .enable    (rows_valid_q & ~stall),
    .scan_en   (scan_en),
    .gated_clk (beam_clk)
  );

  always_ff @(posedge beam_clk) begin
    beam_i_q <= finish(rows_i_q, running_i);
    beam_q_q <= finish(rows_q_q, running_q);
    beam_zone_q <= rows_zone_q;
    beam_range_q <= rows_range_q;
    beam_doppler_q <= rows_doppler_q;
    beam_last_q <= rows_beam_last_q;
  end

  // Valid bits

  always_ff @(posedge unit_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rows_valid_q <= 1'b0;
      beam_valid_q <= 1'b0;
    end else if (!stall) begin
      rows_valid_q <= sum_valid;
      beam_valid_q <= rows_valid_q & rows_last;
    end
  end

  assign beam_valid = beam_valid_q;
  assign beam_i = beam_i_q;
  assign beam_q = beam_q_q;
  assign beam_zone = beam_zone_q;
  assign beam_range = beam_range_q;
  assign beam_doppler = beam_doppler_q;
  assign beam_last = beam_last_q;
  assign beam_busy = rows_valid_q | beam_valid_q;

  // Unit clock
  // The unit's clock tree is gated once more at its root, open whenever one of the gates or registers
  // below it loads, so that an idle unit draws nothing in its own tree.
  logic unit_enable;

  assign unit_enable = (sum_valid | rows_valid_q | beam_valid_q) & ~stall;

  mdfe_clock_gate u_unit_gate (
    .clk       (clk),
    .enable    (unit_enable),
    .scan_en   (scan_en),
    .gated_clk (unit_clk)
  );

endmodule
