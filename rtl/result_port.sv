module result_port
  import maputo_cta_pkg::*;
#(
  parameter int PROJ_LANES = 2
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         rst_port,
  input  logic                         scan_en,
  input  logic                         init_done,
  output logic                         dsp_result_valid,
  input  logic                         dsp_result_ready,
  output logic [255:0]                 dsp_result_data,
  input  logic                         pose_start,
  input  logic [255:0]                 pose,
  input  logic [PROJ_LANES-1:0]        res_valid,
  input  logic [PROJ_LANES-1:0]        res_inlier,
  input  logic [PROJ_LANES-1:0]        res_stale,
  input  logic [PROJ_LANES-1:0]        res_late,
  input  logic [PROJ_LANES-1:0][6:0]   res_led,
  input  logic [PROJ_LANES-1:0][15:0]  res_ru,
  input  logic [PROJ_LANES-1:0][15:0]  res_rv,
  input  logic [PROJ_LANES-1:0]        pose_done,
  output logic                         result_room,
  output logic [4:0]                   result_rows_free,
  input  logic [3:0]                   obs_req,
  input  logic [3:0][15:0]             obs_frame,
  output logic [3:0]                   obs_rd_en,
  output logic [6:0]                   obs_rd_addr,
  input  logic [3:0][63:0]             trk_rdata,
  output logic [3:0]                   obs_done
);

  localparam int POSE_COUNT = 240;
  localparam int HEADERS = 4;
  localparam int ROWS_HELD = 14;
  localparam int PER_ROW = 5;
  localparam int ENTRY_BITS = 39;

  typedef enum logic [1:0] {
    IDLE,
    POSE_GROUP,
    OBS_GROUP
  } group_t;

  typedef struct packed {
    logic [15:0] tag;
    logic [15:0] frame;
    logic [1:0]  camera;
    logic        controller;
    logic        refine;
    logic [6:0]  count;
    logic [3:0]  reserve;
    logic [6:0]  inliers;
    logic [6:0]  stale;
    logic        late;
    logic        done;
    logic [3:0]  rows;
  } header_t;

  logic [1:0]                               slot;
  logic                                     started;
  logic                                     out_load;
  logic                                     taken;
  logic                                     offer_valid;
  logic [255:0]                             offer;
  group_t                                   group_state;

  header_t [HEADERS-1:0]                    header;
  logic [2:0]                               header_write;
  logic [2:0]                               header_in;
  logic [2:0]                               header_out;
  logic [1:0]                               in_index;
  logic [1:0]                               out_index;
  logic [3:0]                               reserve_new;

  logic [ROWS_HELD-1:0][PER_ROW-1:0][ENTRY_BITS-1:0] row_entry;
  logic [ROWS_HELD-1:0][2:0]                row_count;
  logic [3:0]                               row_write;
  logic [3:0]                               row_read;
  logic [2:0]                               column;
  logic [3:0]                               rows_sent;
  logic [3:0]                               rows_closed;
  logic [5:0]                               waiting_rows;
  logic [6:0]                               span;
  logic                                     input_refine;
  logic                                     residual_sent;
  logic [5:0]                               committed;
  logic [2:0]                               in_flight;
  logic [1:0]                               next_index;
  logic                                     next_waits;
  logic                                     new_waits;

  logic                                     result_seen;
  logic                                     result_inlier;
  logic                                     result_stale;
  logic                                     result_late;
  logic [ENTRY_BITS-1:0]                    result_entry;
  logic [1:0]                               dones;
  logic                                     done_seen;
  logic                                     complete;
  logic                                     entry_write;
  logic                                     row_close;
  logic [2:0]                               column_after;
  logic [6:0]                               inliers_after;
  logic [6:0]                               stale_after;
  logic                                     late_after;
  logic [6:0]                               inliers_sum;
  logic [6:0]                               stale_sum;
  logic                                     late_any;

  logic                                     offer_residual;
  logic                                     offer_score;
  logic                                     pose_ready;
  logic [ENTRY_BITS*PER_ROW-1:0]            residual_bits;
  logic [255:0]                             residual_beat;
  logic [255:0]                             score_beat;

  logic [3:0]                               obs_wait;
  logic [3:0]                               obs_eligible;
  logic [1:0]                               obs_last;
  logic                                     obs_pick;
  logic [1:0]                               obs_camera;
  logic                                     obs_start;
  logic                                     obs_valid;
  logic                                     obs_last_beat;
  logic                                     obs_final;
  logic [255:0]                             obs_beat;
  logic [1:0]                               group_camera;

  // slot counter for the observation reads
  always_ff @(posedge clk) begin
    if (rst) begin
      slot <= 2'd0;
    end else begin
      slot <= slot + 2'd1;
    end
  end

  // output registers: the ready pin only enables their hold, and taken tells the rest a cycle later
  assign out_load = !dsp_result_valid || dsp_result_ready;

  always_ff @(posedge clk) begin
    if (rst_port) begin
      dsp_result_valid <= 1'b0;
    end else if (out_load) begin
      dsp_result_valid <= offer_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      dsp_result_data <= offer;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_port) begin
      taken <= 1'b0;
    end else begin
      taken <= out_load && offer_valid;
    end
  end

  // pose headers, allocated in the cycle after pose_start when the pose word is on the bus
  always_ff @(posedge clk) begin
    if (rst) begin
      started <= 1'b0;
    end else begin
      started <= pose_start;
    end
  end

  assign in_index = header_in[1:0];
  assign out_index = header_out[1:0];
  assign reserve_new = pose[POSE_REFINE] ? rows_for(pose[POSE_COUNT +: 7]) : 4'd0;

  // lane results, registered on arrival: lanes decide in different cycles, so at most one result and one
  // pose_done come at once
  always_ff @(posedge clk) begin
    if (rst) begin
      result_seen <= 1'b0;
      done_seen <= 1'b0;
    end else begin
      result_seen <= |res_valid;
      done_seen <= |pose_done;
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < PROJ_LANES; j++) begin
      if (res_valid[j]) begin
        result_inlier <= res_inlier[j];
        result_stale <= res_stale[j];
        result_late <= res_late[j];
        result_entry <= {res_rv[j], res_ru[j], res_led[j]};
      end
    end
  end

  assign complete = done_seen && dones == 2'(PROJ_LANES - 1);
  assign entry_write = result_seen && result_inlier && input_refine;
  assign column_after = column + 3'(entry_write);
  assign row_close = column_after == 3'(PER_ROW) || (complete && column_after != 3'd0);
  assign inliers_after = inliers_sum + 7'(result_seen && result_inlier);
  assign stale_after = stale_sum + 7'(result_seen && result_stale);
  assign late_after = late_any || (result_seen && result_late);

  always_ff @(posedge clk) begin
    if (rst || complete) begin
      dones <= 2'd0;
      column <= 3'd0;
      inliers_sum <= 7'd0;
      stale_sum <= 7'd0;
      late_any <= 1'b0;
    end else begin
      dones <= dones + 2'(done_seen);
      column <= row_close ? 3'd0 : column_after;
      inliers_sum <= inliers_after;
      stale_sum <= stale_after;
      late_any <= late_after;
    end
  end

  // residual rows of five entries, written in LED order and read as whole beats; each entry and count has
  // a clock gate in place of a load multiplexer on every bit
  for (genvar r = 0; r < ROWS_HELD; r++) begin : gen_row
    logic       count_clock;
    logic [2:0] count;

    for (genvar k = 0; k < PER_ROW; k++) begin : gen_entry
      logic                  entry_clock;
      logic [ENTRY_BITS-1:0] entry;

      cta_clock_gate u_gate (
        .clk(clk),
        .en(entry_write && row_write == 4'(r) && column == 3'(k)),
        .se(scan_en),
        .gclk(entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        entry <= result_entry;
      end

      assign row_entry[r][k] = entry;
    end

    cta_clock_gate u_count_gate (
      .clk(clk),
      .en(row_close && row_write == 4'(r)),
      .se(scan_en),
      .gclk(count_clock)
    );

    always_ff @(posedge count_clock) begin
      count <= column_after;
    end

    assign row_count[r] = count;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      row_write <= 4'd0;
    end else if (row_close) begin
      row_write <= next_row(row_write);
    end
  end

  // header fifo
  always_ff @(posedge clk) begin
    if (started) begin
      header[header_write[1:0]].tag <= pose[POSE_TAG +: 16];
      header[header_write[1:0]].frame <= pose[POSE_FRAME +: 16];
      header[header_write[1:0]].camera <= pose[POSE_CAMERA +: 2];
      header[header_write[1:0]].controller <= pose[POSE_CONTROLLER];
      header[header_write[1:0]].refine <= pose[POSE_REFINE];
      header[header_write[1:0]].count <= pose[POSE_COUNT +: 7];
      header[header_write[1:0]].reserve <= reserve_new;
      header[header_write[1:0]].done <= 1'b0;
      header[header_write[1:0]].rows <= 4'd0;
    end
    if (row_close) begin
      header[in_index].rows <= header[in_index].rows + 4'd1;
    end
    if (complete) begin
      header[in_index].inliers <= inliers_after;
      header[in_index].stale <= stale_after;
      header[in_index].late <= late_after;
      header[in_index].done <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      header_write <= 3'd0;
      header_in <= 3'd0;
      header_out <= 3'd0;
    end else begin
      header_write <= header_write + 3'(started);
      header_in <= header_in + 3'(complete);
      header_out <= header_out + 3'(taken && group_state == POSE_GROUP && offer_score);
    end
  end

  // rows that started poses may still need: the closed rows not yet sent, the input pose's open row and
  // undecided LEDs (span), and the whole reservation of every pose behind it; the sum never grows but at a
  // start, and each term is a register so that the room is ready a cycle after the pose word
  assign in_flight = header_write - header_in;
  assign next_index = 2'(in_index + 2'd1);
  assign next_waits = in_flight > 3'd1;
  assign new_waits = in_flight > 3'(complete);

  always_ff @(posedge clk) begin
    if (rst) begin
      rows_closed <= 4'd0;
      waiting_rows <= 6'd0;
      span <= 7'd0;
      input_refine <= 1'b0;
      residual_sent <= 1'b0;
    end else begin
      residual_sent <= group_state == POSE_GROUP && offer_residual;
      rows_closed <= rows_closed + 4'(row_close) - 4'(taken && residual_sent);
      waiting_rows <= waiting_rows + (started && new_waits ? 6'(reserve_new) : 6'd0)
                      - (complete && next_waits ? 6'(header[next_index].reserve) : 6'd0);
      if (complete && next_waits) begin
        span <= header[next_index].count;
        input_refine <= header[next_index].refine;
      end else if (started && !new_waits) begin
        span <= pose[POSE_COUNT +: 7];
        input_refine <= pose[POSE_REFINE];
      end else if (complete) begin
        span <= 7'd0;
        input_refine <= 1'b0;
      end else begin
        span <= span - 7'(result_seen && !entry_write) - (column_after == 3'(PER_ROW) ? 7'(PER_ROW) : 7'd0);
      end
    end
  end

  assign committed = 6'(rows_closed) + (input_refine ? 6'(rows_for(span)) : 6'd0) + waiting_rows;

  always_ff @(posedge clk) begin
    if (rst) begin
      result_rows_free <= 5'd0;
      result_room <= 1'b0;
    end else begin
      result_rows_free <= committed >= 6'(ROWS_HELD) ? 5'd0 : 5'(6'(ROWS_HELD) - committed);
      result_room <= header_write + 3'(started) - header_out != 3'(HEADERS);
    end
  end

  // pose group beats: residual rows as they fill, then the score
  assign offer_residual = rows_sent != header[out_index].rows;
  assign offer_score = !offer_residual && header[out_index].done;
  assign pose_ready = header_out != header_write && (header[out_index].rows != 4'd0 || header[out_index].done);

  always_comb begin
    for (int k = 0; k < PER_ROW; k++) begin
      residual_bits[k * ENTRY_BITS +: ENTRY_BITS] = 3'(k) < row_count[row_read] ? row_entry[row_read][k] : '0;
    end
  end

  assign residual_beat = {38'd0, residual_bits, row_count[row_read], header[out_index].tag, BEAT_RESIDUAL};
  assign score_beat = {199'd0, header[out_index].refine, header[out_index].late, 1'b0, header[out_index].stale,
                       1'b0, header[out_index].inliers, header[out_index].tag, header[out_index].frame,
                       header[out_index].controller, header[out_index].camera, BEAT_SCORE};

  always_ff @(posedge clk) begin
    if (rst) begin
      row_read <= 4'd0;
      rows_sent <= 4'd0;
    end else if (taken && group_state == POSE_GROUP) begin
      if (offer_residual) begin
        row_read <= next_row(row_read);
        rows_sent <= rows_sent + 4'd1;
      end else begin
        rows_sent <= 4'd0;
      end
    end
  end

  // observation groups, one camera at a time in turn, when no pose group is ready to go
  always_comb begin
    obs_eligible = obs_req & ~obs_wait;
    obs_pick = 1'b0;
    obs_camera = obs_last;
    for (int k = 4; k >= 1; k--) begin
      if (obs_eligible[2'(obs_last + 2'(k))]) begin
        obs_pick = 1'b1;
        obs_camera = 2'(obs_last + 2'(k));
      end
    end
  end

  assign obs_start = group_state == IDLE && !pose_ready && obs_pick;
  assign obs_final = taken && group_state == OBS_GROUP && obs_valid && obs_last_beat;

  always_ff @(posedge clk) begin
    if (rst) begin
      group_state <= IDLE;
      obs_last <= 2'd3;
      obs_wait <= 4'd0;
      obs_done <= 4'd0;
    end else begin
      obs_done <= '0;
      case (group_state)
        IDLE: begin
          if (pose_ready) begin
            group_state <= POSE_GROUP;
          end else if (obs_pick) begin
            group_state <= OBS_GROUP;
            obs_last <= obs_camera;
          end
        end
        POSE_GROUP: begin
          if (taken && offer_score) begin
            group_state <= IDLE;
          end
        end
        default: begin
          if (obs_final) begin
            group_state <= IDLE;
            obs_done[group_camera] <= 1'b1;
          end
        end
      endcase
      for (int c = 0; c < 4; c++) begin
        if (obs_final && group_camera == 2'(c)) begin
          obs_wait[c] <= 1'b1;
        end else if (!obs_req[c]) begin
          obs_wait[c] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (obs_start) begin
      group_camera <= obs_camera;
    end
  end

  result_obs u_obs (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .slot(slot),
    .start(obs_start),
    .camera(obs_camera),
    .frame(obs_frame[group_camera]),
    .obs_rd_en(obs_rd_en),
    .obs_rd_addr(obs_rd_addr),
    .trk_rdata(trk_rdata),
    .beat_valid(obs_valid),
    .beat_last(obs_last_beat),
    .beat(obs_beat),
    .taken(taken && group_state == OBS_GROUP)
  );

  // next beat for the output registers; none in the cycle after a transfer, while the source moves on
  always_comb begin
    offer_valid = 1'b0;
    offer = residual_beat;
    if (group_state == POSE_GROUP) begin
      offer_valid = offer_residual || offer_score;
      if (!offer_residual) begin
        offer = score_beat;
      end
    end else if (group_state == OBS_GROUP) begin
      offer_valid = obs_valid;
      offer = obs_beat;
    end
    if (taken || !init_done) begin
      offer_valid = 1'b0;
    end
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || $isunknown(committed)) committed <= 6'(ROWS_HELD));

  function automatic logic [3:0] rows_for(logic [6:0] count);
    logic [3:0] rows;
    rows = 4'd0;
    for (int k = 1; k <= ROWS_HELD; k++) begin
      if (count > 7'(PER_ROW * (k - 1))) begin
        rows = 4'(k);
      end
    end
    return rows;
  endfunction

  function automatic logic [3:0] next_row(logic [3:0] index);
    return index == 4'(ROWS_HELD - 1) ? 4'd0 : index + 4'd1;
  endfunction

endmodule
