module cta_regs
  import maputo_cta_pkg::*;
#(
  parameter int PROJ_LANES = 2,
  parameter int MACROS = BIST_MODEL + PROJ_LANES
) (
  input  logic                   clk,
  input  logic                   rst,

  input  logic                   req_valid,
  input  logic                   req_abort,
  input  logic                   req_write,
  input  logic [11:2]            req_addr,
  input  logic [31:0]            req_wdata,
  input  logic [3:0]             req_wstrb,
  output logic                   resp_valid,
  output logic [31:0]            resp_rdata,

  output logic                   init_busy,
  output logic [6:0]             init_addr,
  output logic                   init_done,

  output logic [24:0]            gate,
  output logic [24:0]            inlier_thresh,
  output logic [5:0]             max_distance,
  output logic [5:0]             min_margin,
  output logic [6:0]             led_count0,
  output logic [6:0]             led_count1,
  output logic [3:0][31:0]       focal,
  output logic [3:0][31:0]       centre,

  output logic                   cfg_valid,
  output logic [6:0]             cfg_led,
  output logic [35:0]            cfg_geom,
  input  logic                   cfg_ready,

  output logic                   code_we,
  output logic [6:0]             code_addr,
  output logic [31:0]            code_wdata,
  input  logic [31:0]            code_rdata,

  output logic                   bist_start,
  input  logic                   bist_busy,
  input  logic                   bist_done,
  input  logic                   bist_fail_any,
  input  logic [MACROS-1:0]      bist_fail_flags,

  input  logic [3:0]             overflow_event,
  input  logic [3:0]             track_full_event,
  input  logic [3:0]             camera_busy,
  input  logic                   queue_empty,
  input  logic [3:0][15:0]       cur_frame,
  input  logic [3:0]             cur_frame_valid,

  output logic                   irq_level,
  input  logic                   scan_en
);

  localparam logic [31:0] VERSION = 32'h43540100;
  localparam int EVENT_BITS = 9;

  // word addresses
  localparam logic [9:0] WORD_VERSION = 10'h000;
  localparam logic [9:0] WORD_STATUS = 10'h001;
  localparam logic [9:0] WORD_EVENTS = 10'h002;
  localparam logic [9:0] WORD_IRQ_ENABLE = 10'h003;
  localparam logic [9:0] WORD_GATE = 10'h004;
  localparam logic [9:0] WORD_INLIER_THRESH = 10'h005;
  localparam logic [9:0] WORD_ID_DECODE = 10'h006;
  localparam logic [9:0] WORD_LED_COUNT = 10'h007;
  localparam logic [9:0] WORD_MODEL_XY = 10'h008;
  localparam logic [9:0] WORD_MODEL_Z = 10'h009;
  localparam logic [9:0] WORD_MODEL_WRITE = 10'h00A;
  localparam logic [9:0] WORD_BIST_CTRL = 10'h00B;
  localparam logic [9:0] WORD_BIST_FAIL = 10'h00C;
  localparam logic [9:0] WORD_CAMERA = 10'h010;
  localparam logic [9:0] WORD_FRAME = 10'h018;

  logic [9:0]            word;
  logic                  code_hit;
  logic                  write_start;
  logic                  model_command;
  logic                  pending;
  logic [EVENT_BITS-1:0] events;
  logic [EVENT_BITS-1:0] event_set;
  logic [EVENT_BITS-1:0] event_clear;
  logic [EVENT_BITS-1:0] irq_enable;
  logic                  bist_done_seen;
  logic [6:0]            led_count_raw0;
  logic [6:0]            led_count_raw1;
  logic [11:0]           model_x;
  logic [11:0]           model_y;
  logic [11:0]           model_z;
  logic [31:0]           read_value;
  logic [1:0]            init_tail;
  logic                  config_clock;
  logic [EVENT_BITS-1:0] irq_enable_next;
  logic [24:0]           gate_next;
  logic [24:0]           inlier_thresh_next;
  logic [5:0]            max_distance_next;
  logic [5:0]            min_margin_next;
  logic [6:0]            led_count_raw0_next;
  logic [6:0]            led_count_raw1_next;
  logic [11:0]           model_x_next;
  logic [11:0]           model_y_next;
  logic [11:0]           model_z_next;

  function automatic logic [31:0] merge(input logic [31:0] old_value, input logic [31:0] new_value, input logic [3:0] strobe);
    logic [31:0] result;
    for (int b = 0; b < 4; b++) begin
      result[8 * b +: 8] = strobe[b] ? new_value[8 * b +: 8] : old_value[8 * b +: 8];
    end
    return result;
  endfunction

  function automatic logic [6:0] led_limit(input logic [6:0] count);
    return count > 7'd64 ? 7'd64 : count;
  endfunction

  // address decode
  assign word = req_addr[11:2];
  assign code_hit = req_addr[11:10] == 2'b00 && (req_addr[9] ^ req_addr[8]);
  assign write_start = req_valid & req_write;
  assign model_command = write_start && word == WORD_MODEL_WRITE && req_wstrb[0];

  // initialization pass
  always_ff @(posedge clk) begin
    if (rst) begin
      init_busy <= 1'b1;
      init_addr <= '0;
      init_tail <= '0;
      init_done <= 1'b0;
    end else if (init_busy) begin
      init_addr <= init_addr + 7'd1;
      init_busy <= init_addr != 7'd127;
    end else if (!init_done) begin
      init_tail <= init_tail + 2'd1;
      init_done <= init_tail == 2'd1;
    end
  end

  // configuration and camera registers change only on a core reset or a write, so they share one clock gate
  cta_clock_gate u_config_gate (
    .clk(clk),
    .en(rst || write_start),
    .se(scan_en),
    .gclk(config_clock)
  );

  // configuration registers
  always_comb begin
    irq_enable_next = irq_enable;
    gate_next = gate;
    inlier_thresh_next = inlier_thresh;
    max_distance_next = max_distance;
    min_margin_next = min_margin;
    led_count_raw0_next = led_count_raw0;
    led_count_raw1_next = led_count_raw1;
    model_x_next = model_x;
    model_y_next = model_y;
    model_z_next = model_z;
    if (rst) begin
      irq_enable_next = '0;
      gate_next = 25'd102400;
      inlier_thresh_next = 25'd2304;
      max_distance_next = 6'd4;
      min_margin_next = 6'd4;
      led_count_raw0_next = '0;
      led_count_raw1_next = '0;
      model_x_next = '0;
      model_y_next = '0;
      model_z_next = '0;
    end else if (write_start) begin
      case (word)
        WORD_IRQ_ENABLE: irq_enable_next = EVENT_BITS'(merge(32'(irq_enable), req_wdata, req_wstrb));
        WORD_GATE: gate_next = 25'(merge(32'(gate), req_wdata, req_wstrb));
        WORD_INLIER_THRESH: inlier_thresh_next = 25'(merge(32'(inlier_thresh), req_wdata, req_wstrb));
        WORD_ID_DECODE: begin
          if (req_wstrb[0]) begin
            max_distance_next = req_wdata[5:0];
          end
          if (req_wstrb[1]) begin
            min_margin_next = req_wdata[13:8];
          end
        end
        WORD_LED_COUNT: begin
          if (req_wstrb[0]) begin
            led_count_raw0_next = req_wdata[6:0];
          end
          if (req_wstrb[1]) begin
            led_count_raw1_next = req_wdata[14:8];
          end
        end
        WORD_MODEL_XY: {model_y_next, model_x_next} = 24'(merge({8'd0, model_y, model_x}, req_wdata, req_wstrb));
        WORD_MODEL_Z: model_z_next = 12'(merge({20'd0, model_z}, req_wdata, req_wstrb));
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge config_clock) begin
    irq_enable <= irq_enable_next;
    gate <= gate_next;
    inlier_thresh <= inlier_thresh_next;
    max_distance <= max_distance_next;
    min_margin <= min_margin_next;
    led_count_raw0 <= led_count_raw0_next;
    led_count_raw1 <= led_count_raw1_next;
    model_x <= model_x_next;
    model_y <= model_y_next;
    model_z <= model_z_next;
  end

`ifndef SYNTHESIS
  // no change of a register passes a closed gate
  assert property (@(posedge clk) disable iff (scan_en !== 1'b0)
    {irq_enable_next, gate_next, inlier_thresh_next, max_distance_next, min_margin_next, led_count_raw0_next,
     led_count_raw1_next, model_x_next, model_y_next, model_z_next}
    !== {irq_enable, gate, inlier_thresh, max_distance, min_margin, led_count_raw0, led_count_raw1, model_x,
         model_y, model_z}
    |-> u_config_gate.en);
`endif

  // camera registers
  for (genvar c = 0; c < 4; c++) begin : gen_camera
    logic [31:0] focal_next;
    logic [14:0] centre_x;
    logic [14:0] centre_y;
    logic [14:0] centre_x_next;
    logic [14:0] centre_y_next;

    always_comb begin
      focal_next = focal[c];
      centre_x_next = centre_x;
      centre_y_next = centre_y;
      if (rst) begin
        focal_next = '0;
        centre_x_next = '0;
        centre_y_next = '0;
      end else if (write_start && word == WORD_CAMERA + 10'(2 * c)) begin
        focal_next = merge(focal[c], req_wdata, req_wstrb);
      end else if (write_start && word == WORD_CAMERA + 10'(2 * c + 1)) begin
        if (req_wstrb[0]) begin
          centre_x_next[7:0] = req_wdata[7:0];
        end
        if (req_wstrb[1]) begin
          centre_x_next[14:8] = req_wdata[14:8];
        end
        if (req_wstrb[2]) begin
          centre_y_next[7:0] = req_wdata[23:16];
        end
        if (req_wstrb[3]) begin
          centre_y_next[14:8] = req_wdata[30:24];
        end
      end
    end

    always_ff @(posedge config_clock) begin
      focal[c] <= focal_next;
      centre_x <= centre_x_next;
      centre_y <= centre_y_next;
    end

`ifndef SYNTHESIS
    assert property (@(posedge clk) disable iff (scan_en !== 1'b0)
      {focal_next, centre_x_next, centre_y_next} !== {focal[c], centre_x, centre_y} |-> u_config_gate.en);
`endif

    assign centre[c] = {1'b0, centre_y, 1'b0, centre_x};
  end

  assign led_count0 = led_limit(led_count_raw0);
  assign led_count1 = led_limit(led_count_raw1);
  assign cfg_geom = {model_z, model_y, model_x};

  // events and interrupt
  assign event_set = {bist_done & ~bist_done_seen, track_full_event, overflow_event};
  assign event_clear = write_start && word == WORD_EVENTS ? EVENT_BITS'(merge('0, req_wdata, req_wstrb)) : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      events <= '0;
      bist_done_seen <= 1'b0;
      irq_level <= 1'b0;
    end else begin
      events <= (events & ~event_clear) | event_set;
      bist_done_seen <= bist_done;
      irq_level <= |(events & irq_enable);
    end
  end

  // read data
  always_comb begin
    read_value = '0;
    if (code_hit) begin
      read_value = code_rdata;
    end else begin
      case (word)
        WORD_VERSION: read_value = VERSION;
        WORD_STATUS: read_value = 32'({queue_empty, camera_busy, 2'(PROJ_LANES), bist_fail_any, bist_done, bist_busy, init_done});
        WORD_EVENTS: read_value = 32'(events);
        WORD_IRQ_ENABLE: read_value = 32'(irq_enable);
        WORD_GATE: read_value = 32'(gate);
        WORD_INLIER_THRESH: read_value = 32'(inlier_thresh);
        WORD_ID_DECODE: read_value = {18'd0, min_margin, 2'd0, max_distance};
        WORD_LED_COUNT: read_value = {17'd0, led_count_raw1, 1'b0, led_count_raw0};
        WORD_MODEL_XY: read_value = {8'd0, model_y, model_x};
        WORD_MODEL_Z: read_value = {20'd0, model_z};
        WORD_BIST_FAIL: read_value = 32'(bist_fail_flags);
        default: begin
          for (int c = 0; c < 4; c++) begin
            if (word == WORD_CAMERA + 10'(2 * c)) begin
              read_value = focal[c];
            end
            if (word == WORD_CAMERA + 10'(2 * c + 1)) begin
              read_value = centre[c];
            end
            if (word == WORD_FRAME + 10'(c)) begin
              read_value = {15'd0, cur_frame_valid[c], cur_frame_valid[c] ? cur_frame[c] : 16'd0};
            end
          end
        end
      endcase
    end
  end

  // access sequence
  always_ff @(posedge clk) begin
    if (rst || req_abort) begin
      pending <= 1'b0;
      cfg_valid <= 1'b0;
      resp_valid <= 1'b0;
      code_we <= 1'b0;
      bist_start <= 1'b0;
    end else begin
      pending <= req_valid && (!req_write || code_hit);
      cfg_valid <= cfg_valid ? !cfg_ready : model_command;
      resp_valid <= pending || (cfg_valid && cfg_ready) || (write_start && !code_hit && !model_command);
      code_we <= pending && req_write;
      bist_start <= write_start && word == WORD_BIST_CTRL && req_wstrb[0] && req_wdata[0];
    end
  end

  // the codebook lies far from the slave, so its address is registered here.
  // the one-cycle wait of reads and codebook writes covers this stage.
  always_ff @(posedge clk) begin
    code_addr <= {req_addr[9], req_addr[7:2]};
  end

  // answer and command words
  always_ff @(posedge clk) begin
    if (model_command) begin
      cfg_led <= req_wdata[6:0];
    end
    if (pending) begin
      resp_rdata <= read_value;
      code_wdata <= merge(code_rdata, req_wdata, req_wstrb);
    end
  end

endmodule
