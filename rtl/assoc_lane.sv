module assoc_lane
  import maputo_cta_pkg::*;
#(
  parameter int PROJ_LANES = 2
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        init_busy,
  input  logic [6:0]                  init_addr,
  input  logic [24:0]                 gate,

  input  logic                        frame_valid,
  input  logic                        frame_bank,
  input  logic [8:0]                  frame_count,
  input  logic [15:0]                 frame_number,
  output logic                        frame_done,

  output logic                        blob_rd_en,
  output logic [7:0]                  blob_rd_addr,
  input  logic [63:0]                 blob_rdata0,
  input  logic [63:0]                 blob_rdata1,

  output logic                        trk_ce,
  output logic                        trk_we,
  output logic [6:0]                  trk_addr,
  output logic [63:0]                 trk_wdata,
  input  logic [63:0]                 trk_rdata,

  output logic                        hist_ce,
  output logic                        hist_we,
  output logic [7:0]                  hist_addr,
  output logic [31:0]                 hist_wdata,
  input  logic [31:0]                 hist_rdata,

  input  logic [PROJ_LANES-1:0]       proj_rd_en,
  input  logic [PROJ_LANES-1:0][6:0]  proj_rd_addr,

  output logic [15:0]                 cur_frame,
  output logic                        cur_frame_valid,

  output logic                        decode_req,
  output logic [15:0]                 decode_frame,
  output logic [126:0]                live_map,
  input  logic                        dec_hist_rd_en,
  input  logic [6:0]                  dec_hist_rd_addr,
  input  logic                        post_valid,
  input  logic [6:0]                  post_row,
  input  logic [6:0]                  post_led,
  input  logic                        post_ok,
  output logic                        post_ready,
  input  logic                        decode_done,

  output logic                        obs_req,
  output logic [15:0]                 obs_frame,
  input  logic                        obs_rd_en,
  input  logic [6:0]                  obs_rd_addr,
  input  logic                        obs_done,

  output logic                        track_full_event,
  output logic                        busy,
  input  logic                        scan_en
);

  typedef enum logic [4:0] {
    IDLE,
    ROW_FIND,
    ROW_SCAN,
    ROW_FETCH,
    ROW_VELOCITY,
    ROW_BUILD,
    ROW_WRITE,
    NEW_FIND,
    NEW_FETCH,
    NEW_BUILD,
    NEW_WRITE,
    MERGE_IDLE,
    MERGE_READ,
    MERGE_WAIT,
    MERGE_BUILD,
    MERGE_WRITE,
    OBSERVE
  } state_t;

  state_t        state;
  logic [1:0]    slot;
  logic [1:0]    slot_next;
  logic          own_now;
  logic          own_next;

  logic          bank;
  logic [8:0]    count;
  logic [5:0]    delta;
  logic [15:0]   frame_step;
  logic          half;
  logic [126:0]  live;
  logic [255:0]  claimed;
  logic [255:0]  blob_select;
  logic          blob_claimed;
  logic [126:0]  row_select;
  logic          row_live;
  logic [6:0]    row;
  logic [8:0]    blob;

  logic          own_ce;
  logic          own_we;
  logic [6:0]    own_addr;
  logic [63:0]   own_wdata;
  logic          own_read_done;
  logic          hist_read_done;
  logic          blob_read_done;

  logic [63:0]   row_word;
  logic [31:0]   history;
  logic [29:0]   blob_word;

  logic          scan_valid1;
  logic          scan_valid2;
  logic          scan_free1;
  logic          scan_free2;
  logic          compare_valid;
  logic          compare_usable;
  logic [24:0]   compare_distance;
  logic [8:0]    compared;
  logic          best_valid;
  logic [24:0]   best_distance;
  logic [7:0]    best_index;

  logic [17:0]   velocity;
  logic [63:0]   updated_row;
  logic [63:0]   created_row;
  logic [63:0]   merged_row;
  logic          freed;
  logic [1:0]    miss_next;

  logic          merge_ok;
  logic [6:0]    merge_row;
  logic [6:0]    merge_led;
  logic          decode_seen;

  logic          proj_hit;
  logic [6:0]    proj_addr;
  logic          obs_hit;

  logic          unused_record;

  logic          frame_start;
  logic          claimed_enable;
  logic          claimed_clock;
  logic [255:0]  claimed_next;
  logic          live_enable;
  logic          live_clock;
  logic [126:0]  live_next;
  logic          read_enable;
  logic          read_clock;
  logic [63:0]   row_word_next;
  logic [31:0]   history_next;
  logic [29:0]   blob_word_next;
  logic          match_enable;
  logic          match_clock;
  logic [8:0]    compared_next;
  logic          best_valid_next;
  logic [24:0]   best_distance_next;
  logic [7:0]    best_index_next;
  logic          build_enable;
  logic          build_clock;
  logic [17:0]   velocity_next;
  logic [63:0]   own_wdata_next;
  logic [31:0]   hist_wdata_next;
  logic          frame_enable;
  logic          frame_clock;
  logic          bank_next;
  logic [8:0]    count_next;
  logic [15:0]   cur_frame_next;
  logic [5:0]    delta_next;
  logic          merge_ok_next;
  logic [6:0]    merge_row_next;
  logic [6:0]    merge_led_next;

  // upper record bits are not needed by the association
  assign unused_record = ^{blob_rdata0[63:30], blob_rdata1[63:30]};

  // track-table slots
  assign slot_next = slot + 2'd1;
  assign own_now = slot == 2'd3 || int'(slot) >= PROJ_LANES;
  assign own_next = slot_next == 2'd3 || int'(slot_next) >= PROJ_LANES;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot <= 2'd0;
    end else begin
      slot <= slot_next;
    end
  end

  // track-table port: own accesses, projection reads and observation reads;
  // the other units' reads reach the macro without a register here, because
  // they take the data straight from the macro in the next cycle
  always_comb begin
    proj_hit = 1'b0;
    proj_addr = '0;
    for (int j = 0; j < PROJ_LANES; j++) begin
      if (proj_rd_en[j] && slot == 2'(j)) begin
        proj_hit = 1'b1;
        proj_addr = proj_addr | proj_rd_addr[j];
      end
    end
  end

  assign obs_hit = obs_rd_en && own_now && state == OBSERVE;
  assign trk_ce = own_ce | proj_hit | obs_hit;
  assign trk_we = own_we;
  assign trk_addr = own_ce ? own_addr : (proj_addr | (obs_hit ? obs_rd_addr : 7'd0));
  assign trk_wdata = own_wdata;

  // bitmaps: one decoder each serves the lookup and the update
  assign blob_select = 256'(1) << blob[7:0];
  assign blob_claimed = |(claimed & blob_select);
  assign row_select = 127'(1) << row;
  assign row_live = |(live & row_select);

  // frame delta
  assign frame_step = frame_number - cur_frame;

  // distance pipeline
  assign blob_rd_addr = blob[7:0];

  always_ff @(posedge clk) begin
    blob_read_done <= blob_rd_en;
    scan_valid1 <= blob_rd_en && state == ROW_SCAN;
    scan_free1 <= !blob_claimed;
    scan_valid2 <= scan_valid1;
    scan_free2 <= scan_free1;
  end

  assoc_distance u_distance (
    .clk(clk),
    .valid_in(scan_valid2),
    .usable_in(scan_free2),
    .blob_x(blob_word[14:0]),
    .blob_y(blob_word[29:15]),
    .track_x(row_word[ROW_PX +: 15]),
    .track_y(row_word[ROW_PY +: 15]),
    .valid_out(compare_valid),
    .usable_out(compare_usable),
    .distance(compare_distance)
  );

  // row and history reads
  always_ff @(posedge clk) begin
    own_read_done <= own_ce & ~own_we;
    hist_read_done <= hist_ce & ~hist_we;
  end

  // read data registers
  assign read_enable = own_read_done | hist_read_done | blob_read_done;

  cta_clock_gate u_read_gate (
    .clk(clk),
    .en(read_enable),
    .se(scan_en),
    .gclk(read_clock)
  );

`ifndef SYNTHESIS
  assert property (@(posedge clk) disable iff (scan_en !== 1'b0)
    !$isunknown(read_enable) && {row_word_next, history_next, blob_word_next} !== {row_word, history, blob_word}
    |-> read_enable);
`endif

  always_comb begin
    row_word_next = row_word;
    history_next = history;
    blob_word_next = blob_word;
    if (own_read_done) begin
      row_word_next = trk_rdata;
    end
    if (hist_read_done) begin
      history_next = hist_rdata;
    end
    if (blob_read_done) begin
      blob_word_next = bank ? blob_rdata1[29:0] : blob_rdata0[29:0];
    end
  end

  always_ff @(posedge read_clock) begin
    row_word <= row_word_next;
    history <= history_next;
    blob_word <= blob_word_next;
  end

  // row update
  function automatic logic [8:0] saturated_velocity(input logic [14:0] position, input logic [14:0] predicted,
                                                    input logic [8:0] rate);
    logic [14:0] measured;
    logic [15:0] difference;
    measured = predicted - {{6{rate[8]}}, rate};
    difference = {1'b0, position} - {1'b0, measured};
    if (difference[15] && difference[14:8] != 7'h7f) begin
      return 9'h100;
    end else if (!difference[15] && difference[14:8] != 7'h00) begin
      return 9'h0ff;
    end
    return difference[8:0];
  endfunction

  assign miss_next = row_word[ROW_MISS +: 2] + 2'd1;
  assign freed = !best_valid && miss_next == 2'(MISS_LIMIT);

  always_comb begin
    logic [14:0] base_x;
    logic [14:0] base_y;
    base_x = best_valid ? blob_word[14:0] : row_word[ROW_PX +: 15];
    base_y = best_valid ? blob_word[29:15] : row_word[ROW_PY +: 15];
    updated_row = row_word;
    updated_row[ROW_PX +: 15] = base_x + {{6{velocity[8]}}, velocity[8:0]};
    updated_row[ROW_PY +: 15] = base_y + {{6{velocity[17]}}, velocity[17:9]};
    updated_row[ROW_VX +: 9] = velocity[8:0];
    updated_row[ROW_VY +: 9] = velocity[17:9];
    updated_row[ROW_ID_VALID] = row_word[ROW_ID_VALID] & ~freed;
    updated_row[ROW_LIVE] = ~freed;
    updated_row[ROW_MATCHED] = best_valid;
    updated_row[ROW_STAMP +: 4] = cur_frame[3:0];
    updated_row[ROW_MISS +: 2] = best_valid ? 2'd0 : miss_next;
  end

  always_comb begin
    created_row = '0;
    created_row[ROW_PX +: 15] = blob_word[14:0];
    created_row[ROW_PY +: 15] = blob_word[29:15];
    created_row[ROW_LIVE] = 1'b1;
    created_row[ROW_MATCHED] = 1'b1;
    created_row[ROW_STAMP +: 4] = cur_frame[3:0];
  end

  always_comb begin
    merged_row = row_word;
    merged_row[ROW_ID_VALID] = merge_ok;
    if (merge_ok) begin
      merged_row[ROW_LED +: 7] = merge_led;
    end
  end

  // frame start
  assign frame_start = state == IDLE && frame_valid;

  // claimed blobs
  assign claimed_enable = frame_start || state == ROW_FETCH;

  cta_clock_gate u_claimed_gate (
    .clk(clk),
    .en(claimed_enable),
    .se(scan_en),
    .gclk(claimed_clock)
  );

`ifndef SYNTHESIS
  assert property (@(posedge clk) disable iff (scan_en !== 1'b0)
    !$isunknown(claimed_enable) && claimed_next !== claimed |-> claimed_enable);
`endif

  always_comb begin
    claimed_next = claimed;
    if (frame_start) begin
      claimed_next = '0;
    end
    if (state == ROW_FETCH) begin
      claimed_next = claimed | blob_select;
    end
  end

  always_ff @(posedge claimed_clock) begin
    claimed <= claimed_next;
  end

  // live rows
  assign live_enable = rst || (own_next && (state == ROW_WRITE || state == NEW_WRITE));

  cta_clock_gate u_live_gate (
    .clk(clk),
    .en(live_enable),
    .se(scan_en),
    .gclk(live_clock)
  );

`ifndef SYNTHESIS
  assert property (@(posedge clk) disable iff (scan_en !== 1'b0)
    !$isunknown(live_enable) && live_next !== live |-> live_enable);
`endif

  always_comb begin
    live_next = live;
    if (state == ROW_WRITE && own_next) begin
      live_next = freed ? live & ~row_select : live | row_select;
    end
    if (state == NEW_WRITE && own_next) begin
      live_next = live | row_select;
    end
    if (rst) begin
      live_next = '0;
    end
  end

  always_ff @(posedge live_clock) begin
    live <= live_next;
  end

  // best match, one blob a cycle; the gate compare does not depend on the
  // loop and sits beside it
  assign match_enable = compare_valid || state == ROW_FIND;

  cta_clock_gate u_match_gate (
    .clk(clk),
    .en(match_enable),
    .se(scan_en),
    .gclk(match_clock)
  );

`ifndef SYNTHESIS
  assert property (@(posedge clk) disable iff (scan_en !== 1'b0)
    !$isunknown(match_enable)
    && {compared_next, best_valid_next, best_distance_next, best_index_next}
       !== {compared, best_valid, best_distance, best_index}
    |-> match_enable);
`endif

  always_comb begin
    compared_next = compared;
    best_valid_next = best_valid;
    best_distance_next = best_distance;
    best_index_next = best_index;
    if (compare_valid) begin
      compared_next = compared + 9'd1;
      if (compare_usable && compare_distance < gate && compare_distance < best_distance) begin
        best_valid_next = 1'b1;
        best_distance_next = compare_distance;
        best_index_next = compared[7:0];
      end
    end
    if (state == ROW_FIND && row != 7'(TRACK_ROWS) && row_live && own_next) begin
      compared_next = 9'd0;
      best_valid_next = 1'b0;
      best_distance_next = '1;
    end
  end

  always_ff @(posedge match_clock) begin
    compared <= compared_next;
    best_valid <= best_valid_next;
    best_distance <= best_distance_next;
    best_index <= best_index_next;
  end

  // row and history words
  assign build_enable = init_busy || state inside {ROW_VELOCITY, ROW_BUILD, NEW_BUILD, MERGE_BUILD};

  cta_clock_gate u_build_gate (
    .clk(clk),
    .en(build_enable),
    .se(scan_en),
    .gclk(build_clock)
  );

`ifndef SYNTHESIS
  assert property (@(posedge clk) disable iff (scan_en !== 1'b0)
    !$isunknown(build_enable) && {velocity_next, own_wdata_next, hist_wdata_next} !== {velocity, own_wdata, hist_wdata}
    |-> build_enable);
`endif

  always_comb begin
    velocity_next = velocity;
    own_wdata_next = own_wdata;
    hist_wdata_next = hist_wdata;
    if (state == ROW_VELOCITY) begin
      if (best_valid) begin
        velocity_next[8:0] = saturated_velocity(blob_word[14:0], row_word[ROW_PX +: 15], row_word[ROW_VX +: 9]);
        velocity_next[17:9] = saturated_velocity(blob_word[29:15], row_word[ROW_PY +: 15], row_word[ROW_VY +: 9]);
      end else begin
        velocity_next = {row_word[ROW_VY +: 9], row_word[ROW_VX +: 9]};
      end
    end
    if (state == ROW_BUILD) begin
      own_wdata_next = updated_row;
      hist_wdata_next = (history >> delta) | {best_valid, 31'd0};
    end
    if (state == NEW_BUILD) begin
      own_wdata_next = created_row;
      hist_wdata_next = 32'h8000_0000;
    end
    if (state == MERGE_BUILD) begin
      own_wdata_next = merged_row;
    end
    if (init_busy) begin
      own_wdata_next = '0;
    end
  end

  always_ff @(posedge build_clock) begin
    velocity <= velocity_next;
    own_wdata <= own_wdata_next;
    hist_wdata <= hist_wdata_next;
  end

  // frame and posted id
  assign frame_enable = frame_start || (state == MERGE_IDLE && !decode_seen && post_valid);

  cta_clock_gate u_frame_gate (
    .clk(clk),
    .en(frame_enable),
    .se(scan_en),
    .gclk(frame_clock)
  );

`ifndef SYNTHESIS
  assert property (@(posedge clk) disable iff (scan_en !== 1'b0)
    !$isunknown(frame_enable)
    && {bank_next, count_next, cur_frame_next, delta_next, merge_ok_next, merge_row_next, merge_led_next}
       !== {bank, count, cur_frame, delta, merge_ok, merge_row, merge_led}
    |-> frame_enable);
`endif

  always_comb begin
    bank_next = bank;
    count_next = count;
    cur_frame_next = cur_frame;
    delta_next = delta;
    merge_ok_next = merge_ok;
    merge_row_next = merge_row;
    merge_led_next = merge_led;
    if (frame_start) begin
      bank_next = frame_bank;
      count_next = frame_count;
      cur_frame_next = frame_number;
      if (!cur_frame_valid || frame_step == 16'd0) begin
        delta_next = 6'd1;
      end else if (frame_step > 16'd32) begin
        delta_next = 6'd32;
      end else begin
        delta_next = frame_step[5:0];
      end
    end
    if (state == MERGE_IDLE && !decode_seen && post_valid) begin
      merge_row_next = post_row;
      merge_led_next = post_led;
      merge_ok_next = post_ok;
    end
  end

  always_ff @(posedge frame_clock) begin
    bank <= bank_next;
    count <= count_next;
    cur_frame <= cur_frame_next;
    delta <= delta_next;
    merge_ok <= merge_ok_next;
    merge_row <= merge_row_next;
    merge_led <= merge_led_next;
  end

  // sequence; the reset at the end of this block overrides only the control
  // registers, so the data registers need no reset term
  always_ff @(posedge clk) begin
    own_ce <= 1'b0;
    own_we <= 1'b0;
    hist_ce <= 1'b0;
    hist_we <= 1'b0;
    frame_done <= 1'b0;
    track_full_event <= 1'b0;

    case (state)
      IDLE: begin
        if (frame_valid) begin
          cur_frame_valid <= 1'b1;
          row <= 7'd0;
          state <= ROW_FIND;
        end
      end

      // update step: live rows in order
      ROW_FIND: begin
        if (row == 7'(TRACK_ROWS)) begin
          row <= 7'd0;
          blob <= 9'd0;
          state <= NEW_FIND;
        end else if (!row_live) begin
          row <= row + 7'd1;
        end else if (own_next) begin
          own_ce <= 1'b1;
          own_addr <= row;
          hist_ce <= 1'b1;
          hist_addr <= {half, row};
          blob <= 9'd0;
          blob_rd_en <= count != 9'd0;
          state <= ROW_SCAN;
        end
      end

      ROW_SCAN: begin
        if (blob_rd_en) begin
          if (blob + 9'd1 == count) begin
            blob_rd_en <= 1'b0;
          end else begin
            blob <= blob + 9'd1;
          end
        end
        if (compared == count && !own_ce && !own_read_done) begin
          if (best_valid) begin
            blob <= {1'b0, best_index};
            blob_rd_en <= 1'b1;
            state <= ROW_FETCH;
          end else begin
            state <= ROW_VELOCITY;
          end
        end
      end

      ROW_FETCH: begin
        blob_rd_en <= 1'b0;
        if (blob_read_done) begin
          state <= ROW_VELOCITY;
        end
      end

      ROW_VELOCITY: begin
        state <= ROW_BUILD;
      end

      ROW_BUILD: begin
        state <= ROW_WRITE;
      end

      ROW_WRITE: begin
        if (own_next) begin
          own_ce <= 1'b1;
          own_we <= 1'b1;
          own_addr <= row;
          hist_ce <= 1'b1;
          hist_we <= 1'b1;
          hist_addr <= {~half, row};
          row <= row + 7'd1;
          state <= ROW_FIND;
        end
      end

      // new tracks: unclaimed blobs in order take the lowest free rows
      NEW_FIND: begin
        if (blob == count) begin
          frame_done <= 1'b1;
          half <= ~half;
          decode_seen <= 1'b0;
          state <= MERGE_IDLE;
        end else if (blob_claimed) begin
          blob <= blob + 9'd1;
        end else if (row == 7'(TRACK_ROWS)) begin
          track_full_event <= 1'b1;
          frame_done <= 1'b1;
          half <= ~half;
          decode_seen <= 1'b0;
          state <= MERGE_IDLE;
        end else if (row_live) begin
          row <= row + 7'd1;
        end else begin
          blob_rd_en <= 1'b1;
          state <= NEW_FETCH;
        end
      end

      NEW_FETCH: begin
        blob_rd_en <= 1'b0;
        if (blob_read_done) begin
          state <= NEW_BUILD;
        end
      end

      NEW_BUILD: begin
        state <= NEW_WRITE;
      end

      NEW_WRITE: begin
        if (own_next) begin
          own_ce <= 1'b1;
          own_we <= 1'b1;
          own_addr <= row;
          hist_ce <= 1'b1;
          hist_we <= 1'b1;
          hist_addr <= {~half, row};
          row <= row + 7'd1;
          blob <= blob + 9'd1;
          state <= NEW_FIND;
        end
      end

      // decoding: merge each posted id into its row
      MERGE_IDLE: begin
        if (decode_seen) begin
          state <= OBSERVE;
        end else if (post_valid) begin
          state <= MERGE_READ;
        end
      end

      MERGE_READ: begin
        if (own_next) begin
          own_ce <= 1'b1;
          own_addr <= merge_row;
          state <= MERGE_WAIT;
        end
      end

      MERGE_WAIT: begin
        if (own_read_done) begin
          state <= MERGE_BUILD;
        end
      end

      MERGE_BUILD: begin
        state <= MERGE_WRITE;
      end

      MERGE_WRITE: begin
        if (own_next) begin
          own_ce <= 1'b1;
          own_we <= 1'b1;
          own_addr <= merge_row;
          state <= MERGE_IDLE;
        end
      end

      OBSERVE: begin
        if (obs_done) begin
          state <= IDLE;
        end
      end

      default: begin
        state <= IDLE;
      end
    endcase

    // the decoder's history reads use the lane's port while it decodes
    if (state inside {MERGE_IDLE, MERGE_READ, MERGE_WAIT, MERGE_BUILD, MERGE_WRITE}) begin
      hist_ce <= dec_hist_rd_en;
      hist_addr <= {half, dec_hist_rd_addr};
      if (decode_done) begin
        decode_seen <= 1'b1;
      end
    end

    if (init_busy) begin
      own_ce <= 1'b1;
      own_we <= 1'b1;
      own_addr <= init_addr;
    end

    if (rst) begin
      state <= IDLE;
      half <= 1'b0;
      cur_frame_valid <= 1'b0;
      blob_rd_en <= 1'b0;
      own_ce <= 1'b0;
      own_we <= 1'b0;
      hist_ce <= 1'b0;
      hist_we <= 1'b0;
      frame_done <= 1'b0;
      track_full_event <= 1'b0;
      decode_seen <= 1'b0;
    end
  end

  // decoder and result port requests
  assign decode_req = !decode_seen && state inside {MERGE_IDLE, MERGE_READ, MERGE_WAIT, MERGE_BUILD, MERGE_WRITE};
  assign decode_frame = cur_frame;
  assign live_map = live;
  assign post_ready = !decode_seen && state == MERGE_IDLE;
  assign obs_req = state == OBSERVE;
  assign obs_frame = cur_frame;
  assign busy = frame_valid || state != IDLE;

endmodule
