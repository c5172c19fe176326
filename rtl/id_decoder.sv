module id_decoder (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  input  logic [3:0]             decode_req,
  input  logic [3:0][15:0]       decode_frame,
  input  logic [3:0][126:0]      live_map,

  output logic [3:0]             hist_rd_en,
  output logic [6:0]             hist_rd_addr,
  input  logic [3:0][31:0]       hist_rdata,

  output logic [3:0]             post_valid,
  output logic [6:0]             post_row,
  output logic [6:0]             post_led,
  output logic                   post_ok,
  input  logic [3:0]             post_ready,
  output logic [3:0]             decode_done,

  output logic                   ref_valid,
  output logic [6:0]             ref_led,
  output logic [1:0]             ref_camera,
  output logic [6:0]             ref_row,
  input  logic                   ref_ready,

  input  logic                   code_we,
  input  logic [6:0]             code_addr,
  input  logic [31:0]            code_wdata,
  output logic [31:0]            code_rdata,

  input  logic [5:0]             max_distance,
  input  logic [5:0]             min_margin,
  input  logic [6:0]             led_count0,
  input  logic [6:0]             led_count1
);

  localparam int UNITS = 8;
  localparam int SLOT_BITS = $clog2(UNITS);
  localparam int GROUP_BITS = 7 - SLOT_BITS;
  localparam int PAIRS = UNITS / 4;
  localparam logic [5:0] NONE = 6'd63;
  localparam logic [5:0] NO_SECOND = 6'd33;
  localparam int TRACK_ROWS = 127;

  typedef struct packed {
    logic [5:0] best;
    logic [SLOT_BITS-1:0] index;
    logic [5:0] second;
  } rank_t;

  typedef enum logic [3:0] {
    IDLE,
    WALK,
    FETCH,
    ROTATE,
    COMPARE,
    DRAIN,
    DECIDE,
    REPORT,
    REST
  } state_t;

  state_t                       state;
  logic [1:0]                   camera;
  logic [6:0]                   row;
  logic [4:0]                   rotation;
  logic [31:0]                  history;
  logic                         fetch1;
  logic                         fetch2;

  logic [GROUP_BITS-1:0]        group;
  logic                         group_taken;
  logic [UNITS-1:0][31:0]       group_codes;

  logic                         stage1_valid;
  logic [GROUP_BITS-1:0]        stage1_group;
  logic [UNITS-1:0][3:0][3:0]   stage1_bytes;
  logic [UNITS-1:0]             stage1_part;
  logic                         stage2_valid;
  logic [GROUP_BITS-1:0]        stage2_group;
  rank_t [PAIRS-1:0]            stage2_rank;

  rank_t [UNITS-1:0]            leaf;
  rank_t [UNITS/2-1:0]          level1;
  rank_t [PAIRS-1:0]            level2;
  rank_t                        level3;

  logic [5:0]                   best;
  logic [6:0]                   best_led;
  logic [5:0]                   second;
  logic [5:0]                   second_final;
  logic                         identified;
  logic                         post_pending;
  logic                         post_accept;
  logic                         ref_accept;

  function automatic logic [3:0] popcount8(input logic [7:0] bits);
    logic [3:0] total;
    total = '0;
    for (int b = 0; b < 8; b++) begin
      total = total + 4'(bits[b]);
    end
    return total;
  endfunction

  function automatic logic [5:0] smaller(input logic [5:0] a, input logic [5:0] b);
    return b < a ? b : a;
  endfunction

  // the left entry holds the lower LED numbers and wins a tie
  function automatic rank_t merge(input rank_t left, input rank_t right, input logic [1:0] index_bit);
    rank_t result;
    if (right.best < left.best) begin
      result.best = right.best;
      result.index = right.index;
      result.index[index_bit] = 1'b1;
      result.second = smaller(left.best, right.second);
    end else begin
      result.best = left.best;
      result.index = left.index;
      result.index[index_bit] = 1'b0;
      result.second = smaller(left.second, right.best);
    end
    return result;
  endfunction

  // codebook
  id_codebook #(.UNITS(UNITS)) u_codebook (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .code_we(code_we),
    .code_addr(code_addr),
    .code_wdata(code_wdata),
    .code_rdata(code_rdata),
    .group(group),
    .group_taken(group_taken),
    .group_codes(group_codes)
  );

  // distances, as four byte counts; the register port's address reaches
  // the multiplexer select in this stage, so the counts are finished in the
  // next one
  always_ff @(posedge clk) begin
    stage1_valid <= state == COMPARE && group_taken;
    stage1_group <= group;
    for (int k = 0; k < UNITS; k++) begin
      logic [31:0] difference;
      logic [6:0] led;
      difference = history ^ group_codes[k];
      led = {group, SLOT_BITS'(k)};
      for (int b = 0; b < 4; b++) begin
        stage1_bytes[k][b] <= popcount8(difference[8 * b +: 8]);
      end
      stage1_part[k] <= {1'b0, led[5:0]} < (led[6] ? led_count1 : led_count0);
    end
  end

  // best and second of each group
  always_comb begin
    for (int k = 0; k < UNITS; k++) begin
      logic [5:0] count;
      count = 6'(stage1_bytes[k][0]) + 6'(stage1_bytes[k][1]) + 6'(stage1_bytes[k][2]) + 6'(stage1_bytes[k][3]);
      leaf[k].best = stage1_part[k] ? count : NONE;
      leaf[k].index = '0;
      leaf[k].second = NONE;
    end
    for (int k = 0; k < UNITS / 2; k++) begin
      level1[k] = merge(leaf[2 * k], leaf[2 * k + 1], 2'd0);
    end
    for (int k = 0; k < PAIRS; k++) begin
      level2[k] = merge(level1[2 * k], level1[2 * k + 1], 2'd1);
    end
    level3 = merge(stage2_rank[0], stage2_rank[1], 2'd2);
  end

  always_ff @(posedge clk) begin
    stage2_valid <= stage1_valid;
    stage2_group <= stage1_group;
    stage2_rank <= level2;
  end

  // decision
  assign second_final = second == NONE ? NO_SECOND : second;
  assign identified = best != NONE && best <= max_distance && second_final - best >= min_margin;
  assign post_pending = |post_valid;
  assign post_accept = |(post_valid & post_ready);
  assign ref_accept = ref_valid & ref_ready;

  // sequence
  always_ff @(posedge clk) begin
    hist_rd_en <= 4'd0;
    decode_done <= 4'd0;
    fetch1 <= |hist_rd_en;
    fetch2 <= fetch1;

    // running best over the groups of one row
    if (stage2_valid) begin
      if (level3.best < best) begin
        best <= level3.best;
        best_led <= {stage2_group, level3.index};
        second <= smaller(best, level3.second);
      end else begin
        second <= smaller(second, level3.best);
      end
    end

    case (state)
      IDLE: begin
        row <= 7'd0;
        if (decode_req[0]) begin
          camera <= 2'd0;
          state <= WALK;
        end else if (decode_req[1]) begin
          camera <= 2'd1;
          state <= WALK;
        end else if (decode_req[2]) begin
          camera <= 2'd2;
          state <= WALK;
        end else if (decode_req[3]) begin
          camera <= 2'd3;
          state <= WALK;
        end
      end

      WALK: begin
        rotation <= decode_frame[camera][4:0] + 5'd1;
        if (row == 7'(TRACK_ROWS)) begin
          decode_done[camera] <= 1'b1;
          state <= REST;
        end else if (live_map[camera][row]) begin
          hist_rd_en[camera] <= 1'b1;
          hist_rd_addr <= row;
          state <= FETCH;
        end else begin
          row <= row + 7'd1;
        end
      end

      FETCH: begin
        if (fetch2) begin
          history <= hist_rdata[camera];
          state <= ROTATE;
        end
      end

      ROTATE: begin
        history <= (history << rotation) | (history >> (6'd32 - 6'(rotation)));
        group <= '0;
        best <= NONE;
        second <= NONE;
        state <= COMPARE;
      end

      COMPARE: begin
        if (group_taken) begin
          group <= group + 1'b1;
          if (&group) begin
            state <= DRAIN;
          end
        end
      end

      DRAIN: begin
        if (!stage1_valid && !stage2_valid) begin
          state <= DECIDE;
        end
      end

      DECIDE: begin
        post_valid[camera] <= 1'b1;
        post_row <= row;
        post_led <= best_led;
        post_ok <= identified;
        ref_valid <= identified;
        ref_led <= best_led;
        ref_camera <= camera;
        ref_row <= row;
        state <= REPORT;
      end

      REPORT: begin
        if (post_accept) begin
          post_valid <= 4'd0;
        end
        if (ref_accept) begin
          ref_valid <= 1'b0;
        end
        if ((!post_pending || post_accept) && (!ref_valid || ref_accept)) begin
          row <= row + 7'd1;
          state <= WALK;
        end
      end

      // one cycle for the lane to drop its request after decode_done
      REST: begin
        state <= IDLE;
      end

      default: begin
        state <= IDLE;
      end
    endcase

    if (rst) begin
      state <= IDLE;
      hist_rd_en <= 4'd0;
      post_valid <= 4'd0;
      ref_valid <= 1'b0;
      decode_done <= 4'd0;
      fetch1 <= 1'b0;
      fetch2 <= 1'b0;
    end
  end

endmodule
