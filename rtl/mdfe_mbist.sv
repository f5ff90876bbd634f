// March C- test of the twelve SRAM macros through their BIST pins
//
// A synchronized bist_start first stops the intake and waits for it to grant the frame
// boundary. We then switch every macro into BIST mode, with all memory enables off for a
// cycle on each side of the BIST_EN change, and run March C- on all macros in parallel,
// one operation a cycle. The two-port macros are written through port A and read through
// port B. The read registers of the memory wrappers take the read data, which is compared in
// groups of 16 bits a cycle later and gathered into bist_fail in the cycle after that.
// After the march the intake clears the memories, and bist_done then holds until
// bist_start falls.

module mdfe_mbist (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,

  input  logic         bist_start,
  output logic         bist_done,
  output logic         bist_fail,
  output logic         bist_active,

  output logic         bist_pending,
  output logic         boundary_req_bist,
  input  logic         boundary_grant_bist,
  output logic         clear_start,
  input  logic         clear_active,

  output logic         mem_hold,
  output logic         bist_en,

  output logic         sp_bist_access,
  output logic         sp_bist_write,
  output logic [8:0]   sp_bist_addr,
  output logic [63:0]  sp_bist_wdata,
  input  logic [639:0] sp_rdata,

  output logic         dp_bist_wr_access,
  output logic [8:0]   dp_bist_wr_addr,
  output logic [31:0]  dp_bist_wr_data,
  output logic         dp_bist_rd_access,
  output logic [8:0]   dp_bist_rd_addr,
  input  logic [63:0]  dp_rdata
);

  typedef enum logic [3:0] {
    IDLE,
    REQUEST,
    HOLD,
    ENABLE,
    SETTLE,
    MARCH,
    DRAIN,
    CAPTURE,
    DISABLE,
    RELEASE,
    CLEAR,
    CLEAR_WAIT,
    DONE
  } state_t;

  // Start request
  state_t state_q;
  logic   start_sync;

  mdfe_sync u_sync_bist_start (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (bist_start),
    .q     (start_sync)
  );

  // Unit clock
  // The controller and its pipelines are clocked only while a test runs and for five cycles after the
  // controller returns to IDLE, by which time every register has settled. Reset sets the linger bits,
  // so that the gate is open through reset and the compare registers without a reset load zeros as before.
  logic       awake;
  logic [4:0] awake_q;
  logic       unit_clk;

  assign awake = (state_q != IDLE) | start_sync;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      awake_q <= 5'b11111;
    end else begin
      awake_q <= {awake_q[3:0], awake};
    end
  end

  mdfe_clock_gate u_unit_gate (
    .clk       (clk),
    .enable    (awake | (|awake_q)),
    .scan_en   (scan_en),
    .gated_clk (unit_clk)
  );

  // March position: element 0 (w0), 1 and 2 upward (r0 w1, r1 w0), 3 and 4 downward
  // (r0 w1, r1 w0), 5 (r0)
  logic [2:0] element_q;
  logic       second_op_q;
  logic [8:0] address_q;
  logic       op_write;
  logic       op_polarity;
  logic       two_ops;
  logic       downward;
  logic       last_address;
  logic       march_end;

  assign two_ops      = (element_q != 3'd0) & (element_q != 3'd5);
  assign downward     = (element_q == 3'd3) | (element_q == 3'd4);
  assign op_write     = (element_q == 3'd0) | second_op_q;
  assign op_polarity  = ((element_q == 3'd1) | (element_q == 3'd3)) ? second_op_q
                      : ((element_q == 3'd2) | (element_q == 3'd4)) ? ~second_op_q
                      : 1'b0;
  assign last_address = downward ? (address_q == 9'd0) : (address_q == 9'd511);
  assign march_end    = (element_q == 3'd5) & last_address;

  // Control
  logic   fail_q;

  always_ff @(posedge unit_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state_q     <= IDLE;
      element_q   <= 3'd0;
      second_op_q <= 1'b0;
      address_q   <= 9'd0;
    end else begin
      case (state_q)
        IDLE: begin
          if (start_sync & ~test_mode) begin
            state_q <= REQUEST;
          end
        end
        REQUEST: begin
          if (boundary_grant_bist) begin
            state_q <= HOLD;
          end
        end
        HOLD: begin
          state_q <= ENABLE;
        end
        ENABLE: begin
          state_q <= SETTLE;
        end
        SETTLE: begin
          state_q     <= MARCH;
          element_q   <= 3'd0;
          second_op_q <= 1'b0;
          address_q   <= 9'd0;
        end
        MARCH: begin
          if (two_ops & ~second_op_q) begin
            second_op_q <= 1'b1;
          end else if (march_end) begin
            state_q <= DRAIN;
          end else if (last_address) begin
            second_op_q <= 1'b0;
            element_q   <= element_q + 3'd1;
            address_q   <= ((element_q == 3'd2) | (element_q == 3'd3)) ? 9'd511 : 9'd0;
          end else begin
            second_op_q <= 1'b0;
            address_q   <= downward ? address_q - 9'd1 : address_q + 9'd1;
          end
        end
        DRAIN: begin
          state_q <= CAPTURE;
        end
        CAPTURE: begin
          state_q <= DISABLE;
        end
        DISABLE: begin
          state_q <= RELEASE;
        end
        RELEASE: begin
          state_q <= CLEAR;
        end
        CLEAR: begin
          if (clear_active) begin
            state_q <= CLEAR_WAIT;
          end
        end
        CLEAR_WAIT: begin
          if (~clear_active) begin
            state_q <= DONE;
          end
        end
        DONE: begin
          if (~start_sync) begin
            state_q <= IDLE;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // Registered outputs, set from the next state
  //
  // The datasheet allows no access in the cycle before or after a BIST_EN change. The macro
  // samples BIST_EN at the edge that ends the cycle in which it changed, so we keep both
  // kinds of access off at that edge and at one edge on either side: mem_hold covers HOLD
  // to RELEASE, bist_en covers ENABLE to CAPTURE, and BIST accesses reach the macros from
  // the second MARCH cycle to DRAIN.
  logic busy_q;
  logic done_q;
  logic clear_start_q;
  logic mem_hold_q;
  logic bist_en_q;
  logic next_busy;
  logic next_hold;
  logic next_enable;

  assign next_busy   = ((state_q == IDLE) & start_sync & ~test_mode)
                     | ((state_q != IDLE) & (state_q != DONE) & ~((state_q == CLEAR_WAIT) & ~clear_active));
  assign next_hold   = ((state_q == REQUEST) & boundary_grant_bist)
                     | (state_q == HOLD) | (state_q == ENABLE) | (state_q == SETTLE) | (state_q == MARCH)
                     | (state_q == DRAIN) | (state_q == CAPTURE) | (state_q == DISABLE);
  assign next_enable = (state_q == HOLD) | (state_q == ENABLE) | (state_q == SETTLE) | (state_q == MARCH)
                     | (state_q == DRAIN);

  always_ff @(posedge unit_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      busy_q        <= 1'b0;
      done_q        <= 1'b0;
      clear_start_q <= 1'b0;
      mem_hold_q    <= 1'b0;
      bist_en_q     <= 1'b0;
    end else begin
      busy_q        <= next_busy;
      done_q        <= ((state_q == CLEAR_WAIT) & ~clear_active) | ((state_q == DONE) & start_sync);
      clear_start_q <= state_q == RELEASE;
      mem_hold_q    <= next_hold;
      bist_en_q     <= next_enable;
    end
  end

  assign bist_active       = busy_q;
  assign bist_pending      = busy_q;
  assign boundary_req_bist = busy_q;
  assign bist_done         = done_q;
  assign clear_start       = clear_start_q;
  assign mem_hold          = mem_hold_q;
  assign bist_en           = bist_en_q;

  // March operations
  //
  // The BIST pins of all twelve macros are driven from one register stage, a cycle behind the
  // march sequence, so that nothing but wire lies between it and the macros across the die.
  logic       access;
  logic       access_q;
  logic       write_q;
  logic       polarity_q;
  logic [8:0] access_address_q;
  logic       dp_write_access_q;
  logic       dp_read_access_q;

  assign access = state_q == MARCH;

  always_ff @(posedge unit_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      access_q          <= 1'b0;
      write_q           <= 1'b0;
      polarity_q        <= 1'b0;
      access_address_q  <= 9'd0;
      dp_write_access_q <= 1'b0;
      dp_read_access_q  <= 1'b0;
    end else begin
      access_q          <= access;
      write_q           <= op_write;
      polarity_q        <= op_polarity;
      access_address_q  <= address_q;
      dp_write_access_q <= access & op_write;
      dp_read_access_q  <= access & ~op_write;
    end
  end

  assign sp_bist_access    = access_q;
  assign sp_bist_write     = write_q;
  assign sp_bist_addr      = access_address_q;
  assign sp_bist_wdata     = {32{polarity_q, ~polarity_q}};
  assign dp_bist_wr_access = dp_write_access_q;
  assign dp_bist_wr_addr   = access_address_q;
  assign dp_bist_wr_data   = {16{polarity_q, ~polarity_q}};
  assign dp_bist_rd_access = dp_read_access_q;
  assign dp_bist_rd_addr   = access_address_q;

  // Read pipeline: the read data appears the cycle after the access and the wrappers register
  // it at the end of that cycle, straight from the macro pins
  logic read_valid_q;
  logic read_polarity_q;

  always_ff @(posedge unit_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_valid_q    <= 1'b0;
      read_polarity_q <= 1'b0;
    end else begin
      read_valid_q    <= access_q & ~write_q;
      read_polarity_q <= polarity_q;
    end
  end

  // Compare, one mismatch flag per group of 16 read data bits
  //
  // A macro's data pins spread along almost 800 um of its edge and the macros lie up to 3 mm
  // apart, so each group of 16 neighbouring bits is compared and registered on its own, and
  // each macro has its own copy of the read valid and polarity. These registers sit far from
  // the reset synchronizer and have no reset. They load in every cycle and are clear two
  // cycles into a core reset, while fail_q is still held in reset.
  //
  // Polarity 1 puts ones in the odd bits and zeros in the even bits, and polarity 0 the
  // reverse. The odd and even bits of a group are reduced with AND and OR and the polarity
  // picks the result, so a read data bit drives only two reduction gates.
  localparam int GROUPS = 44;

  logic [703:0]        rdata;
  logic [11:0]         compare_valid_q;
  logic [11:0]         compare_polarity_q;
  logic [GROUPS - 1:0] mismatch;
  logic [GROUPS - 1:0] mismatch_q;

  assign rdata = {dp_rdata, sp_rdata};

  always_ff @(posedge unit_clk) begin
    compare_valid_q    <= {12{read_valid_q}};
    compare_polarity_q <= {12{read_polarity_q}};
  end

  // Groups 0 to 39 are the ten 512x64 macros, four each, and 40 to 43 the two 512x32 macros
  for (genvar group = 0; group < GROUPS; group++) begin : gen_compare
    localparam int MACRO = (group < 40) ? group / 4 : 10 + (group - 40) / 2;

    logic [7:0] odd_bits;
    logic [7:0] even_bits;
    logic       odd_all_ones;
    logic       odd_any_one;
    logic       even_all_ones;
    logic       even_any_one;
    logic       polarity_one_mismatch;
    logic       polarity_zero_mismatch;

    for (genvar pair = 0; pair < 8; pair++) begin : gen_pair
      assign odd_bits[pair]  = rdata[16 * group + 2 * pair + 1];
      assign even_bits[pair] = rdata[16 * group + 2 * pair];
    end

    assign odd_all_ones  = &odd_bits;
    assign odd_any_one   = |odd_bits;
    assign even_all_ones = &even_bits;
    assign even_any_one  = |even_bits;
    assign polarity_one_mismatch  = ~odd_all_ones | even_any_one;
    assign polarity_zero_mismatch = odd_any_one | ~even_all_ones;
    assign mismatch[group] = compare_valid_q[MACRO]
                           & (compare_polarity_q[MACRO] ? polarity_one_mismatch : polarity_zero_mismatch);
  end

  always_ff @(posedge unit_clk) begin
    mismatch_q <= mismatch;
  end

  always_ff @(posedge unit_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fail_q <= 1'b0;
    end else if ((state_q == DONE) & ~start_sync) begin
      fail_q <= 1'b0;
    end else if (|mismatch_q) begin
      fail_q <= 1'b1;
    end
  end

  assign bist_fail = fail_q;

endmodule
