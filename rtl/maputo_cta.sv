module maputo_cta
  import maputo_cta_pkg::*;
#(
  parameter int PROJ_LANES = 1
) (
  input  logic         clk,
  input  logic         aclk,
  input  logic         rst_n,
  input  logic         aresetn,

  input  logic         dsp_pose_valid,
  output logic         dsp_pose_ready,
  input  logic [255:0] dsp_pose_data,
  output logic         dsp_result_valid,
  input  logic         dsp_result_ready,
  output logic [255:0] dsp_result_data,

  input  logic         blob_valid,
  output logic         blob_ready,
  input  logic [1:0]   blob_camera,
  input  logic [63:0]  blob_data,

  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         irq,

  input  logic         bist_mode,
  output logic         bist_done,
  output logic         bist_fail,

  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic         scan_en,
  input  logic         scan_mode
);

  localparam int MACROS = BIST_MODEL + PROJ_LANES;

  // resets
  logic rst_port;
  logic rst;

  // registers and initialization
  logic                     init_busy;
  logic [6:0]               init_addr;
  logic                     init_done;
  logic [24:0]              gate;
  logic [24:0]              inlier_thresh;
  logic [5:0]               max_distance;
  logic [5:0]               min_margin;
  logic [6:0]               led_count0;
  logic [6:0]               led_count1;
  logic [3:0][31:0]         focal;
  logic [3:0][31:0]         centre;
  logic                     cfg_valid;
  logic [6:0]               cfg_led;
  logic [35:0]              cfg_geom;
  logic                     cfg_ready;
  logic                     code_we;
  logic [6:0]               code_addr;
  logic [31:0]              code_wdata;
  logic [31:0]              code_rdata;
  logic                     irq_level;

  // axi handshake
  logic                     core_in_reset;
  logic                     axi_in_reset;
  logic                     req;
  logic                     req_write;
  logic [11:2]              req_addr;
  logic [31:0]              req_wdata;
  logic [3:0]               req_wstrb;
  logic                     req_valid;
  logic                     ack;
  logic                     resp_valid;
  logic [31:0]              resp_rdata;

  // memory bist
  logic                     bist_start;
  logic                     bist_ce;
  logic                     bist_we;
  logic                     bist_check;
  logic                     bist_clear;
  logic [7:0]               bist_addr;
  logic [1:0]               bist_pattern;
  logic [MACROS-1:0]        macro_fail;
  logic                     mbist_busy;
  logic                     mbist_done;
  logic                     mbist_fail_any;
  logic [MACROS-1:0]        mbist_fail_flags;

  // blob buffers
  logic [7:0]               blob_mem_ce;
  logic [7:0]               blob_mem_we;
  logic [7:0][7:0]          blob_mem_addr;
  logic [63:0]              blob_mem_wdata;
  logic [7:0][63:0]         blob_rdata;
  logic [3:0]               frame_valid;
  logic [3:0]               frame_bank;
  logic [3:0][8:0]          frame_count;
  logic [3:0][15:0]         frame_number;
  logic [3:0]               frame_done;
  logic [3:0]               blob_rd_en;
  logic [3:0][7:0]          blob_rd_addr;
  logic [3:0]               overflow_event;

  // track tables and histories
  logic [3:0]               trk_ce;
  logic [3:0]               trk_we;
  logic [3:0][6:0]          trk_addr;
  logic [3:0][63:0]         trk_wdata;
  logic [3:0][63:0]         trk_rdata;
  logic [3:0]               hist_ce;
  logic [3:0]               hist_we;
  logic [3:0][7:0]          hist_addr;
  logic [3:0][31:0]         hist_wdata;
  logic [3:0][31:0]         hist_rdata;

  // association lanes
  logic [3:0][15:0]         cur_frame;
  logic [3:0]               cur_frame_valid;
  logic [3:0]               track_full_event;
  logic [3:0]               camera_busy;
  logic [3:0]               decode_req;
  logic [3:0][15:0]         decode_frame;
  logic [3:0][126:0]        live_map;
  logic [3:0]               dec_hist_rd_en;
  logic [6:0]               dec_hist_rd_addr;
  logic [3:0]               post_valid;
  logic [6:0]               post_row;
  logic [6:0]               post_led;
  logic                     post_ok;
  logic [3:0]               post_ready;
  logic [3:0]               decode_done;
  logic [3:0]               obs_req;
  logic [3:0][15:0]         obs_frame;
  logic [3:0]               obs_rd_en;
  logic [6:0]               obs_rd_addr;
  logic [3:0]               obs_done;

  // model references from the decoder
  logic                     ref_valid;
  logic [6:0]               ref_led;
  logic [1:0]               ref_camera;
  logic [6:0]               ref_row;
  logic                     ref_ready;

  // hypothesis queue
  logic                     q_ce;
  logic                     q_we;
  logic [5:0]               q_addr;
  logic [255:0]             q_wdata;
  logic [255:0]             q_rdata;
  logic                     pose_start;
  logic [255:0]             pose;
  logic                     lanes_ready;
  logic                     result_room;
  logic [4:0]               result_rows_free;
  logic                     queue_empty;

  // projection lanes
  logic [PROJ_LANES-1:0]        m_ce;
  logic [PROJ_LANES-1:0]        m_we;
  logic [PROJ_LANES-1:0][6:0]   m_addr;
  logic [PROJ_LANES-1:0][63:0]  m_wdata;
  logic [PROJ_LANES-1:0][63:0]  m_rdata;
  logic [PROJ_LANES-1:0]        lane_ready_for_pose;
  logic [PROJ_LANES-1:0]        lane_cfg_ready;
  logic [PROJ_LANES-1:0]        lane_ref_ready;
  logic [PROJ_LANES-1:0]        proj_rd_en;
  logic [PROJ_LANES-1:0][1:0]   proj_rd_camera;
  logic [PROJ_LANES-1:0][6:0]   proj_rd_addr;
  logic [PROJ_LANES-1:0]        res_valid;
  logic [PROJ_LANES-1:0]        res_inlier;
  logic [PROJ_LANES-1:0]        res_stale;
  logic [PROJ_LANES-1:0]        res_late;
  logic [PROJ_LANES-1:0][6:0]   res_led;
  logic [PROJ_LANES-1:0][15:0]  res_ru;
  logic [PROJ_LANES-1:0][15:0]  res_rv;
  logic [PROJ_LANES-1:0]        pose_done;

  // core reset: two synchronizer stages for the port handshake registers,
  // one register more for the rest of the core
  reset_ctrl u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .rst_port(rst_port),
    .rst(rst)
  );

  // axi4-lite slave and its core side
  axi_lite_slave u_axi (
    .aclk(aclk),
    .aresetn(aresetn),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .core_in_reset(core_in_reset),
    .axi_in_reset(axi_in_reset),
    .req(req),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .req_wstrb(req_wstrb),
    .ack(ack),
    .ack_rdata(resp_rdata),
    .irq_level(irq_level),
    .bist_done(mbist_done),
    .bist_fail(mbist_fail_any),
    .irq(irq),
    .bist_done_pin(bist_done),
    .bist_fail_pin(bist_fail)
  );

  axi_core_bridge u_axi_bridge (
    .clk(clk),
    .rst(rst),
    .init_done(init_done),
    .req(req),
    .axi_in_reset(axi_in_reset),
    .ack(ack),
    .core_in_reset(core_in_reset),
    .req_valid(req_valid),
    .resp_valid(resp_valid)
  );

  cta_regs #(
    .PROJ_LANES(PROJ_LANES),
    .MACROS(MACROS)
  ) u_regs (
    .clk(clk),
    .rst(rst),
    .req_valid(req_valid),
    .req_abort(axi_in_reset),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .req_wstrb(req_wstrb),
    .resp_valid(resp_valid),
    .resp_rdata(resp_rdata),
    .init_busy(init_busy),
    .init_addr(init_addr),
    .init_done(init_done),
    .gate(gate),
    .inlier_thresh(inlier_thresh),
    .max_distance(max_distance),
    .min_margin(min_margin),
    .led_count0(led_count0),
    .led_count1(led_count1),
    .focal(focal),
    .centre(centre),
    .cfg_valid(cfg_valid),
    .cfg_led(cfg_led),
    .cfg_geom(cfg_geom),
    .cfg_ready(cfg_ready),
    .code_we(code_we),
    .code_addr(code_addr),
    .code_wdata(code_wdata),
    .code_rdata(code_rdata),
    .bist_start(bist_start),
    .bist_busy(mbist_busy),
    .bist_done(mbist_done),
    .bist_fail_any(mbist_fail_any),
    .bist_fail_flags(mbist_fail_flags),
    .overflow_event(overflow_event),
    .track_full_event(track_full_event),
    .camera_busy(camera_busy),
    .queue_empty(queue_empty),
    .cur_frame(cur_frame),
    .cur_frame_valid(cur_frame_valid),
    .irq_level(irq_level),
    .scan_en(scan_en)
  );

  // blob stream
  blob_ingest u_blob_ingest (
    .clk(clk),
    .rst(rst),
    .rst_port(rst_port),
    .init_done(init_done),
    .blob_valid(blob_valid),
    .blob_ready(blob_ready),
    .blob_camera(blob_camera),
    .blob_data(blob_data),
    .mem_ce(blob_mem_ce),
    .mem_we(blob_mem_we),
    .mem_addr(blob_mem_addr),
    .mem_wdata(blob_mem_wdata),
    .frame_valid(frame_valid),
    .frame_bank(frame_bank),
    .frame_count(frame_count),
    .frame_number(frame_number),
    .frame_done(frame_done),
    .lane_rd_en(blob_rd_en),
    .lane_rd_addr(blob_rd_addr),
    .overflow_event(overflow_event)
  );

  // association lanes, one per camera
  for (genvar c = 0; c < 4; c++) begin : u_assoc
    logic [PROJ_LANES-1:0] camera_rd_en;

    for (genvar j = 0; j < PROJ_LANES; j++) begin : gen_read
      assign camera_rd_en[j] = proj_rd_en[j] && proj_rd_camera[j] == 2'(c);
    end

    assoc_lane #(
      .PROJ_LANES(PROJ_LANES)
    ) u_lane (
      .clk(clk),
      .rst(rst),
      .init_busy(init_busy),
      .init_addr(init_addr),
      .gate(gate),
      .frame_valid(frame_valid[c]),
      .frame_bank(frame_bank[c]),
      .frame_count(frame_count[c]),
      .frame_number(frame_number[c]),
      .frame_done(frame_done[c]),
      .blob_rd_en(blob_rd_en[c]),
      .blob_rd_addr(blob_rd_addr[c]),
      .blob_rdata0(blob_rdata[2 * c]),
      .blob_rdata1(blob_rdata[2 * c + 1]),
      .trk_ce(trk_ce[c]),
      .trk_we(trk_we[c]),
      .trk_addr(trk_addr[c]),
      .trk_wdata(trk_wdata[c]),
      .trk_rdata(trk_rdata[c]),
      .hist_ce(hist_ce[c]),
      .hist_we(hist_we[c]),
      .hist_addr(hist_addr[c]),
      .hist_wdata(hist_wdata[c]),
      .hist_rdata(hist_rdata[c]),
      .proj_rd_en(camera_rd_en),
      .proj_rd_addr(proj_rd_addr),
      .cur_frame(cur_frame[c]),
      .cur_frame_valid(cur_frame_valid[c]),
      .decode_req(decode_req[c]),
      .decode_frame(decode_frame[c]),
      .live_map(live_map[c]),
      .dec_hist_rd_en(dec_hist_rd_en[c]),
      .dec_hist_rd_addr(dec_hist_rd_addr),
      .post_valid(post_valid[c]),
      .post_row(post_row),
      .post_led(post_led),
      .post_ok(post_ok),
      .post_ready(post_ready[c]),
      .decode_done(decode_done[c]),
      .obs_req(obs_req[c]),
      .obs_frame(obs_frame[c]),
      .obs_rd_en(obs_rd_en[c]),
      .obs_rd_addr(obs_rd_addr),
      .obs_done(obs_done[c]),
      .track_full_event(track_full_event[c]),
      .busy(camera_busy[c]),
      .scan_en(scan_en)
    );
  end

  // id decoder and codebook
  id_decoder u_id_decoder (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .decode_req(decode_req),
    .decode_frame(decode_frame),
    .live_map(live_map),
    .hist_rd_en(dec_hist_rd_en),
    .hist_rd_addr(dec_hist_rd_addr),
    .hist_rdata(hist_rdata),
    .post_valid(post_valid),
    .post_row(post_row),
    .post_led(post_led),
    .post_ok(post_ok),
    .post_ready(post_ready),
    .decode_done(decode_done),
    .ref_valid(ref_valid),
    .ref_led(ref_led),
    .ref_camera(ref_camera),
    .ref_row(ref_row),
    .ref_ready(ref_ready),
    .code_we(code_we),
    .code_addr(code_addr),
    .code_wdata(code_wdata),
    .code_rdata(code_rdata),
    .max_distance(max_distance),
    .min_margin(min_margin),
    .led_count0(led_count0),
    .led_count1(led_count1)
  );

  // pose port and queue
  hyp_queue u_hyp_queue (
    .clk(clk),
    .rst(rst),
    .rst_port(rst_port),
    .init_done(init_done),
    .dsp_pose_valid(dsp_pose_valid),
    .dsp_pose_ready(dsp_pose_ready),
    .dsp_pose_data(dsp_pose_data),
    .q_ce(q_ce),
    .q_we(q_we),
    .q_addr(q_addr),
    .q_wdata(q_wdata),
    .q_rdata(q_rdata),
    .pose_start(pose_start),
    .pose(pose),
    .lanes_ready(lanes_ready),
    .result_room(result_room),
    .result_rows_free(result_rows_free),
    .led_count0(led_count0),
    .led_count1(led_count1),
    .queue_empty(queue_empty),
    .scan_en(scan_en)
  );

  // projection lanes
  for (genvar j = 0; j < PROJ_LANES; j++) begin : u_proj
    proj_lane #(
      .LANE(j),
      .PROJ_LANES(PROJ_LANES)
    ) u_lane (
      .clk(clk),
      .rst(rst),
      .init_busy(init_busy),
      .init_addr(init_addr),
      .scan_en(scan_en),
      .pose_start(pose_start),
      .pose(pose),
      .ready_for_pose(lane_ready_for_pose[j]),
      .inlier_thresh(inlier_thresh),
      .focal(focal),
      .centre(centre),
      .m_ce(m_ce[j]),
      .m_we(m_we[j]),
      .m_addr(m_addr[j]),
      .m_wdata(m_wdata[j]),
      .m_rdata(m_rdata[j]),
      .cfg_valid(cfg_valid),
      .cfg_led(cfg_led),
      .cfg_geom(cfg_geom),
      .cfg_ready(lane_cfg_ready[j]),
      .ref_valid(ref_valid),
      .ref_led(ref_led),
      .ref_camera(ref_camera),
      .ref_row(ref_row),
      .ref_ready(lane_ref_ready[j]),
      .trk_rd_en(proj_rd_en[j]),
      .trk_camera(proj_rd_camera[j]),
      .trk_addr(proj_rd_addr[j]),
      .trk_rdata(trk_rdata),
      .cur_frame(cur_frame),
      .cur_frame_valid(cur_frame_valid),
      .res_valid(res_valid[j]),
      .res_inlier(res_inlier[j]),
      .res_stale(res_stale[j]),
      .res_late(res_late[j]),
      .res_led(res_led[j]),
      .res_ru(res_ru[j]),
      .res_rv(res_rv[j]),
      .pose_done(pose_done[j])
    );
  end

  // every lane takes a pose, a model write and a reference update together
  assign lanes_ready = &lane_ready_for_pose;
  assign cfg_ready = &lane_cfg_ready;
  assign ref_ready = &lane_ref_ready;

  // result port
  result_port #(
    .PROJ_LANES(PROJ_LANES)
  ) u_result_port (
    .clk(clk),
    .rst(rst),
    .rst_port(rst_port),
    .init_done(init_done),
    .scan_en(scan_en),
    .dsp_result_valid(dsp_result_valid),
    .dsp_result_ready(dsp_result_ready),
    .dsp_result_data(dsp_result_data),
    .pose_start(pose_start),
    .pose(pose),
    .res_valid(res_valid),
    .res_inlier(res_inlier),
    .res_stale(res_stale),
    .res_late(res_late),
    .res_led(res_led),
    .res_ru(res_ru),
    .res_rv(res_rv),
    .pose_done(pose_done),
    .result_room(result_room),
    .result_rows_free(result_rows_free),
    .obs_req(obs_req),
    .obs_frame(obs_frame),
    .obs_rd_en(obs_rd_en),
    .obs_rd_addr(obs_rd_addr),
    .trk_rdata(trk_rdata),
    .obs_done(obs_done)
  );

  // memory bist
  mbist_ctrl #(
    .MACROS(MACROS)
  ) u_mbist (
    .clk(clk),
    .rst(rst),
    .bist_mode(bist_mode),
    .start(bist_start),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_check(bist_check),
    .bist_clear(bist_clear),
    .bist_addr(bist_addr),
    .bist_pattern(bist_pattern),
    .fail(macro_fail),
    .busy(mbist_busy),
    .done(mbist_done),
    .fail_any(mbist_fail_any),
    .fail_flags(mbist_fail_flags)
  );

  // blob buffers
  sram_256x64 u_blob_mem_c0_b0 (
    .clk(clk),
    .ce(blob_mem_ce[0]),
    .we(blob_mem_we[0]),
    .addr(blob_mem_addr[0]),
    .wdata(blob_mem_wdata),
    .rdata(blob_rdata[0]),
    .scan_en(scan_en),
    .bist_mode(bist_mode),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_check(bist_check),
    .bist_addr(bist_addr),
    .bist_pattern(bist_pattern),
    .bist_clear(bist_clear),
    .bist_fail(macro_fail[BIST_BLOB + 0])
  );

  sram_256x64 u_blob_mem_c0_b1 (
    .clk(clk),
    .ce(blob_mem_ce[1]),
    .we(blob_mem_we[1]),
    .addr(blob_mem_addr[1]),
    .wdata(blob_mem_wdata),
    .rdata(blob_rdata[1]),
    .scan_en(scan_en),
    .bist_mode(bist_mode),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_check(bist_check),
    .bist_addr(bist_addr),
    .bist_pattern(bist_pattern),
    .bist_clear(bist_clear),
    .bist_fail(macro_fail[BIST_BLOB + 1])
  );

  sram_256x64 u_blob_mem_c1_b0 (
    .clk(clk),
    .ce(blob_mem_ce[2]),
    .we(blob_mem_we[2]),
    .addr(blob_mem_addr[2]),
    .wdata(blob_mem_wdata),
    .rdata(blob_rdata[2]),
    .scan_en(scan_en),
    .bist_mode(bist_mode),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_check(bist_check),
    .bist_addr(bist_addr),
    .bist_pattern(bist_pattern),
    .bist_clear(bist_clear),
    .bist_fail(macro_fail[BIST_BLOB + 2])
  );

  sram_256x64 u_blob_mem_c1_b1 (
    .clk(clk),
    .ce(blob_mem_ce[3]),
    .we(blob_mem_we[3]),
    .addr(blob_mem_addr[3]),
    .wdata(blob_mem_wdata),
    .rdata(blob_rdata[3]),
    .scan_en(scan_en),
    .bist_mode(bist_mode),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_check(bist_check),
    .bist_addr(bist_addr),
    .bist_pattern(bist_pattern),
    .bist_clear(bist_clear),
    .bist_fail(macro_fail[BIST_BLOB + 3])
  );

  sram_256x64 u_blob_mem_c2_b0 (
    .clk(clk),
    .ce(blob_mem_ce[4]),
    .we(blob_mem_we[4]),
    .addr(blob_mem_addr[4]),
    .wdata(blob_mem_wdata),
    .rdata(blob_rdata[4]),
    .scan_en(scan_en),
    .bist_mode(bist_mode),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_check(bist_check),
    .bist_addr(bist_addr),
    .bist_pattern(bist_pattern),
    .bist_clear(bist_clear),
    .bist_fail(macro_fail[BIST_BLOB + 4])
  );

  sram_256x64 u_blob_mem_c2_b1 (
    .clk(clk),
    .ce(blob_mem_ce[5]),
    .we(blob_mem_we[5]),
    .addr(blob_mem_addr[5]),
    .wdata(blob_mem_wdata),
    .rdata(blob_rdata[5]),
    .scan_en(scan_en),
    .bist_mode(bist_mode),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_check(bist_check),
    .bist_addr(bist_addr),
    .bist_pattern(bist_pattern),
    .bist_clear(bist_clear),
    .bist_fail(macro_fail[BIST_BLOB + 5])
  );

  sram_256x64 u_blob_mem_c3_b0 (
    .clk(clk),
    .ce(blob_mem_ce[6]),
    .we(blob_mem_we[6]),
    .addr(blob_mem_addr[6]),
    .wdata(blob_mem_wdata),
    .rdata(blob_rdata[6]),
    .scan_en(scan_en),
    .bist_mode(bist_mode),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_check(bist_check),
    .bist_addr(bist_addr),
    .bist_pattern(bist_pattern),
    .bist_clear(bist_clear),
    .bist_fail(macro_fail[BIST_BLOB + 6])
  );

  sram_256x64 u_blob_mem_c3_b1 (
    .clk(clk),
    .ce(blob_mem_ce[7]),
    .we(blob_mem_we[7]),
    .addr(blob_mem_addr[7]),
    .wdata(blob_mem_wdata),
    .rdata(blob_rdata[7]),
    .scan_en(scan_en),
    .bist_mode(bist_mode),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_check(bist_check),
    .bist_addr(bist_addr),
    .bist_pattern(bist_pattern),
    .bist_clear(bist_clear),
    .bist_fail(macro_fail[BIST_BLOB + 7])
  );

  // track tables
  sram_128x64 u_track_mem_c0 (
    .clk(clk),
    .ce(trk_ce[0]),
    .we(trk_we[0]),
    .addr(trk_addr[0]),
    .wdata(trk_wdata[0]),
    .rdata(trk_rdata[0]),
    .scan_en(scan_en),
    .bist_mode(bist_mode),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_check(bist_check),
    .bist_addr(bist_addr),
    .bist_pattern(bist_pattern),
    .bist_clear(bist_clear),
    .bist_fail(macro_fail[BIST_TRACK + 0])
  );

  sram_128x64 u_track_mem_c1 (
    .clk(clk),
    .ce(trk_ce[1]),
    .we(trk_we[1]),
    .addr(trk_addr[1]),
    .wdata(trk_wdata[1]),
    .rdata(trk_rdata[1]),
    .scan_en(scan_en),
    .bist_mode(bist_mode),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_check(bist_check),
    .bist_addr(bist_addr),
    .bist_pattern(bist_pattern),
    .bist_clear(bist_clear),
    .bist_fail(macro_fail[BIST_TRACK + 1])
  );

  sram_128x64 u_track_mem_c2 (
    .clk(clk),
    .ce(trk_ce[2]),
    .we(trk_we[2]),
    .addr(trk_addr[2]),
    .wdata(trk_wdata[2]),
    .rdata(trk_rdata[2]),
    .scan_en(scan_en),
    .bist_mode(bist_mode),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_check(bist_check),
    .bist_addr(bist_addr),
    .bist_pattern(bist_pattern),
    .bist_clear(bist_clear),
    .bist_fail(macro_fail[BIST_TRACK + 2])
  );

  sram_128x64 u_track_mem_c3 (
    .clk(clk),
    .ce(trk_ce[3]),
    .we(trk_we[3]),
    .addr(trk_addr[3]),
    .wdata(trk_wdata[3]),
    .rdata(trk_rdata[3]),
    .scan_en(scan_en),
    .bist_mode(bist_mode),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_check(bist_check),
    .bist_addr(bist_addr),
    .bist_pattern(bist_pattern),
    .bist_clear(bist_clear),
    .bist_fail(macro_fail[BIST_TRACK + 3])
  );

  // track histories
  sram_256x32 u_hist_mem_c0 (
    .clk(clk),
    .ce(hist_ce[0]),
    .we(hist_we[0]),
    .addr(hist_addr[0]),
    .wdata(hist_wdata[0]),
    .rdata(hist_rdata[0]),
    .scan_en(scan_en),
    .bist_mode(bist_mode),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_check(bist_check),
    .bist_addr(bist_addr),
    .bist_pattern(bist_pattern),
    .bist_clear(bist_clear),
    .bist_fail(macro_fail[BIST_HISTORY + 0])
  );

  sram_256x32 u_hist_mem_c1 (
    .clk(clk),
    .ce(hist_ce[1]),
    .we(hist_we[1]),
    .addr(hist_addr[1]),
    .wdata(hist_wdata[1]),
    .rdata(hist_rdata[1]),
    .scan_en(scan_en),
    .bist_mode(bist_mode),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_check(bist_check),
    .bist_addr(bist_addr),
    .bist_pattern(bist_pattern),
    .bist_clear(bist_clear),
    .bist_fail(macro_fail[BIST_HISTORY + 1])
  );

  sram_256x32 u_hist_mem_c2 (
    .clk(clk),
    .ce(hist_ce[2]),
    .we(hist_we[2]),
    .addr(hist_addr[2]),
    .wdata(hist_wdata[2]),
    .rdata(hist_rdata[2]),
    .scan_en(scan_en),
    .bist_mode(bist_mode),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_check(bist_check),
    .bist_addr(bist_addr),
    .bist_pattern(bist_pattern),
    .bist_clear(bist_clear),
    .bist_fail(macro_fail[BIST_HISTORY + 2])
  );

  sram_256x32 u_hist_mem_c3 (
    .clk(clk),
    .ce(hist_ce[3]),
    .we(hist_we[3]),
    .addr(hist_addr[3]),
    .wdata(hist_wdata[3]),
    .rdata(hist_rdata[3]),
    .scan_en(scan_en),
    .bist_mode(bist_mode),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_check(bist_check),
    .bist_addr(bist_addr),
    .bist_pattern(bist_pattern),
    .bist_clear(bist_clear),
    .bist_fail(macro_fail[BIST_HISTORY + 3])
  );

  // hypothesis queue
  sram_64x256 u_queue_mem (
    .clk(clk),
    .ce(q_ce),
    .we(q_we),
    .addr(q_addr),
    .wdata(q_wdata),
    .rdata(q_rdata),
    .scan_en(scan_en),
    .bist_mode(bist_mode),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_check(bist_check),
    .bist_addr(bist_addr),
    .bist_pattern(bist_pattern),
    .bist_clear(bist_clear),
    .bist_fail(macro_fail[BIST_QUEUE])
  );

  // led model copies, one per projection lane
  sram_128x64 u_model_mem_l0 (
    .clk(clk),
    .ce(m_ce[0]),
    .we(m_we[0]),
    .addr(m_addr[0]),
    .wdata(m_wdata[0]),
    .rdata(m_rdata[0]),
    .scan_en(scan_en),
    .bist_mode(bist_mode),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_check(bist_check),
    .bist_addr(bist_addr),
    .bist_pattern(bist_pattern),
    .bist_clear(bist_clear),
    .bist_fail(macro_fail[BIST_MODEL + 0])
  );

  if (PROJ_LANES > 1) begin : gen_model_l1
    sram_128x64 u_model_mem_l1 (
      .clk(clk),
      .ce(m_ce[1]),
      .we(m_we[1]),
      .addr(m_addr[1]),
      .wdata(m_wdata[1]),
      .rdata(m_rdata[1]),
      .scan_en(scan_en),
      .bist_mode(bist_mode),
      .bist_ce(bist_ce),
      .bist_we(bist_we),
      .bist_check(bist_check),
      .bist_addr(bist_addr),
      .bist_pattern(bist_pattern),
      .bist_clear(bist_clear),
      .bist_fail(macro_fail[BIST_MODEL + 1])
    );
  end

  if (PROJ_LANES > 2) begin : gen_model_l2
    sram_128x64 u_model_mem_l2 (
      .clk(clk),
      .ce(m_ce[2]),
      .we(m_we[2]),
      .addr(m_addr[2]),
      .wdata(m_wdata[2]),
      .rdata(m_rdata[2]),
      .scan_en(scan_en),
      .bist_mode(bist_mode),
      .bist_ce(bist_ce),
      .bist_we(bist_we),
      .bist_check(bist_check),
      .bist_addr(bist_addr),
      .bist_pattern(bist_pattern),
      .bist_clear(bist_clear),
      .bist_fail(macro_fail[BIST_MODEL + 2])
    );
  end

  // the scan chains are stitched after placement, which rewires these outputs
  assign scan_out = '0;

endmodule
