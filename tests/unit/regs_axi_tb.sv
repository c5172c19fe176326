module regs_axi_tb;

  import maputo_cta_pkg::*;

  localparam int PROJ_LANES = 2;
  localparam int MACROS = BIST_MODEL + PROJ_LANES;
  localparam int OFFSETS = 40;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam int ABANDONED = 4;

  localparam logic [11:0] ADDR_VERSION = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_EVENTS = 12'h008;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] ADDR_GATE = 12'h010;
  localparam logic [11:0] ADDR_INLIER_THRESH = 12'h014;
  localparam logic [11:0] ADDR_ID_DECODE = 12'h018;
  localparam logic [11:0] ADDR_LED_COUNT = 12'h01C;
  localparam logic [11:0] ADDR_MODEL_XY = 12'h020;
  localparam logic [11:0] ADDR_MODEL_Z = 12'h024;
  localparam logic [11:0] ADDR_MODEL_WRITE = 12'h028;
  localparam logic [11:0] ADDR_BIST_CTRL = 12'h02C;
  localparam logic [11:0] ADDR_BIST_FAIL = 12'h030;
  localparam logic [11:0] ADDR_FOCAL = 12'h040;
  localparam logic [11:0] ADDR_CENTRE = 12'h044;
  localparam logic [11:0] ADDR_FRAME = 12'h060;
  localparam logic [11:0] ADDR_CODE = 12'h100;

  // clocks with aligned rising edges
  logic clk = 1'b1;
  logic aclk = 1'b0;

  always #0.625 clk = ~clk;
  always #1.25 aclk = ~aclk;

  logic rst_n = 1'b0;
  logic aresetn = 1'b0;

  // axi pins
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        irq;
  logic        bist_done_pin;
  logic        bist_fail_pin;

  // between the slave, the bridge and the registers
  logic        rst_port;
  logic        rst;
  logic        core_in_reset;
  logic        axi_in_reset;
  logic        req;
  logic        req_write;
  logic [11:2] req_addr;
  logic [31:0] req_wdata;
  logic [3:0]  req_wstrb;
  logic        req_valid;
  logic        ack;
  logic        resp_valid;
  logic [31:0] resp_rdata;

  // register outputs and the core around them
  logic              init_busy;
  logic [6:0]        init_addr;
  logic              init_done;
  logic [24:0]       gate;
  logic [24:0]       inlier_thresh;
  logic [5:0]        max_distance;
  logic [5:0]        min_margin;
  logic [6:0]        led_count0;
  logic [6:0]        led_count1;
  logic [3:0][31:0]  focal;
  logic [3:0][31:0]  centre;
  logic              cfg_valid;
  logic [6:0]        cfg_led;
  logic [35:0]       cfg_geom;
  logic              cfg_ready = 1'b0;
  logic              code_we;
  logic [6:0]        code_addr;
  logic [31:0]       code_wdata;
  logic [31:0]       code_rdata;
  logic              bist_start;
  logic              bist_busy = 1'b0;
  logic              bist_done = 1'b0;
  logic              bist_fail_any = 1'b0;
  logic [MACROS-1:0] bist_fail_flags = '0;
  logic [3:0]        overflow_event = '0;
  logic [3:0]        track_full_event = '0;
  logic [3:0]        camera_busy = '0;
  logic              queue_empty = 1'b1;
  logic [3:0][15:0]  cur_frame = '0;
  logic [3:0]        cur_frame_valid = '0;
  logic              irq_level;

  reset_ctrl u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .rst_port(rst_port),
    .rst(rst)
  );

  axi_lite_slave u_axi (
    .ack_rdata(resp_rdata),
    .bist_fail(bist_fail_any),
    .*
  );

  axi_core_bridge u_axi_bridge (.*);

  cta_regs #(
    .PROJ_LANES(PROJ_LANES),
    .MACROS(MACROS)
  ) u_regs (
    .req_abort(axi_in_reset),
    .scan_en(1'b0),
    .*
  );

  // the decoder's codebook, with a model of its contents
  logic [31:0] codebook [128];
  logic [3:0]  code_group = '0;
  logic        code_group_taken;
  logic [7:0][31:0] code_group_words;

  id_codebook u_codebook (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .code_we(code_we),
    .code_addr(code_addr),
    .code_wdata(code_wdata),
    .code_rdata(code_rdata),
    .group(code_group),
    .group_taken(code_group_taken),
    .group_codes(code_group_words)
  );

  always @(posedge clk) begin
    code_group <= 4'($urandom);
    if (rst) begin
      for (int i = 0; i < 128; i++) begin
        codebook[i] <= '0;
      end
    end else if (code_we) begin
      codebook[code_addr] <= code_wdata;
    end
  end

  // lanes' model writers: ready comes and goes at random
  int cfg_ready_percent = 40;

  always @(posedge clk) begin
    cfg_ready <= ($urandom_range(99) < cfg_ready_percent);
  end

  int errors = 0;
  int clk_cycle = 0;

  always @(posedge clk) begin
    clk_cycle <= clk_cycle + 1;
  end

  function automatic void fail(string message);
    $display("FAIL: %0t %s", $realtime, message);
    errors++;
  endfunction

  function automatic logic [31:0] merge(logic [31:0] old_value, logic [31:0] new_value, logic [3:0] strobe);
    logic [31:0] result;
    for (int b = 0; b < 4; b++) begin
      result[8 * b +: 8] = strobe[b] ? new_value[8 * b +: 8] : old_value[8 * b +: 8];
    end
    return result;
  endfunction

  // nothing is judged before the core reset has acted once
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst === 1'b1) begin
      reset_seen <= 1'b1;
    end
  end

  // core is down: reset or initialization pass
  logic core_down;

  assign core_down = rst | ~init_done;

  // write master: one access at a time, aw and w in any order, abandoned by aresetn
  int          write_go = 0;
  int          write_started = 0;
  int          write_finished = 0;
  logic        write_busy = 1'b0;
  logic [11:0] write_addr;
  logic [31:0] write_data;
  logic [3:0]  write_strb;
  int          write_aw_delay;
  int          write_w_delay;
  int          write_b_delay;
  logic [11:0] next_write_addr;
  logic [31:0] next_write_data;
  logic [3:0]  next_write_strb;
  int          next_write_aw_delay;
  int          next_write_w_delay;
  int          next_write_b_delay;
  int          write_cycle;
  logic        write_aw_sent;
  logic        write_w_sent;
  logic        write_accepted;
  int          write_outcome;
  int          write_abandon_cycle = -100;

  always @(posedge aclk) begin
    if (!aresetn) begin
      s_axi_awvalid <= 1'b0;
      s_axi_wvalid <= 1'b0;
      s_axi_bready <= 1'b0;
      if (write_busy) begin
        write_busy <= 1'b0;
        write_outcome <= ABANDONED;
        write_finished <= write_finished + 1;
        write_abandon_cycle <= clk_cycle;
      end
    end else if (!write_busy) begin
      if (write_go != write_started) begin
        write_busy <= 1'b1;
        write_started <= write_started + 1;
        write_addr <= next_write_addr;
        write_data <= next_write_data;
        write_strb <= next_write_strb;
        write_aw_delay <= next_write_aw_delay;
        write_w_delay <= next_write_w_delay;
        write_b_delay <= next_write_b_delay;
        write_cycle <= 1;
        write_aw_sent <= next_write_aw_delay == 0;
        write_w_sent <= next_write_w_delay == 0;
        write_accepted <= 1'b0;
        s_axi_awvalid <= next_write_aw_delay == 0;
        s_axi_awaddr <= next_write_addr;
        s_axi_wvalid <= next_write_w_delay == 0;
        s_axi_wdata <= next_write_data;
        s_axi_wstrb <= next_write_strb;
        s_axi_bready <= next_write_b_delay == 0;
      end
    end else begin
      write_cycle <= write_cycle + 1;
      if (s_axi_awvalid && s_axi_awready) begin
        s_axi_awvalid <= 1'b0;
        write_accepted <= 1'b1;
      end else if (!write_aw_sent && write_cycle >= write_aw_delay) begin
        s_axi_awvalid <= 1'b1;
        write_aw_sent <= 1'b1;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        s_axi_wvalid <= 1'b0;
        write_accepted <= 1'b1;
      end else if (!write_w_sent && write_cycle >= write_w_delay) begin
        s_axi_wvalid <= 1'b1;
        write_w_sent <= 1'b1;
      end
      if (s_axi_bvalid && s_axi_bready) begin
        s_axi_bready <= 1'b0;
        write_busy <= 1'b0;
        write_outcome <= int'(s_axi_bresp);
        write_finished <= write_finished + 1;
        if (s_axi_awvalid || s_axi_wvalid) begin
          fail("write response before both halves were taken");
        end
      end else if (write_cycle >= write_b_delay) begin
        s_axi_bready <= 1'b1;
      end
    end
  end

  // read master
  int          read_go = 0;
  int          read_started = 0;
  int          read_finished = 0;
  logic        read_busy = 1'b0;
  logic [11:0] read_addr;
  int          read_r_delay;
  logic [11:0] next_read_addr;
  int          next_read_ar_delay;
  int          next_read_r_delay;
  int          read_ar_delay;
  int          read_cycle;
  logic        read_ar_sent;
  logic        read_accepted;
  int          read_outcome;
  logic [31:0] read_data;
  int          read_abandon_cycle = -100;

  always @(posedge aclk) begin
    if (!aresetn) begin
      s_axi_arvalid <= 1'b0;
      s_axi_rready <= 1'b0;
      if (read_busy) begin
        read_busy <= 1'b0;
        read_outcome <= ABANDONED;
        read_finished <= read_finished + 1;
        read_abandon_cycle <= clk_cycle;
      end
    end else if (!read_busy) begin
      if (read_go != read_started) begin
        read_busy <= 1'b1;
        read_started <= read_started + 1;
        read_addr <= next_read_addr;
        read_ar_delay <= next_read_ar_delay;
        read_r_delay <= next_read_r_delay;
        read_cycle <= 1;
        read_ar_sent <= next_read_ar_delay == 0;
        read_accepted <= 1'b0;
        s_axi_arvalid <= next_read_ar_delay == 0;
        s_axi_araddr <= next_read_addr;
        s_axi_rready <= next_read_r_delay == 0;
      end
    end else begin
      read_cycle <= read_cycle + 1;
      if (s_axi_arvalid && s_axi_arready) begin
        s_axi_arvalid <= 1'b0;
        read_accepted <= 1'b1;
      end else if (!read_ar_sent && read_cycle >= read_ar_delay) begin
        s_axi_arvalid <= 1'b1;
        read_ar_sent <= 1'b1;
      end
      if (s_axi_rvalid && s_axi_rready) begin
        s_axi_rready <= 1'b0;
        read_busy <= 1'b0;
        read_outcome <= int'(s_axi_rresp);
        read_data <= s_axi_rdata;
        read_finished <= read_finished + 1;
        if (s_axi_arvalid) begin
          fail("read response before the address was taken");
        end
      end else if (read_cycle >= read_r_delay) begin
        s_axi_rready <= 1'b1;
      end
    end
  end

  // core-side monitor: every register access belongs to a master access in
  // flight, or to one abandoned by aresetn in the last two clk cycles
  int          write_starts [int];
  int          read_starts [int];
  int          model_writes [int];
  int          write_core_down [int];
  int          read_core_down [int];
  int          write_start_cycle [int];
  int          read_start_cycle [int];
  logic [31:0] read_expect [int];
  logic [24:0] gate_model;
  logic [23:0] model_xy_model;
  logic [11:0] model_z_model;
  logic        first_in_order;
  logic        order_armed = 1'b0;

  always @(posedge clk) begin
    if (reset_seen) begin
      if (rst) begin
        gate_model <= 25'd102400;
        model_xy_model <= '0;
        model_z_model <= '0;
      end

      if (write_busy && write_accepted && core_down && !write_core_down.exists(write_started)) begin
        write_core_down[write_started] = clk_cycle;
      end
      if (read_busy && read_accepted && core_down && !read_core_down.exists(read_started)) begin
        read_core_down[read_started] = clk_cycle;
      end

      if (req_valid && !rst) begin
        if (order_armed) begin
          first_in_order <= req_write;
          order_armed <= 1'b0;
        end
        if (req_write) begin
          if (!write_busy && clk_cycle - write_abandon_cycle > 2) begin
            fail($sformatf("core write to %h with no write in flight", {req_addr, 2'b00}));
          end else if ({req_addr, 2'b00} != write_addr || req_wdata != write_data || req_wstrb != write_strb) begin
            fail($sformatf("core write %h/%h differs from the master's %h/%h", {req_addr, 2'b00}, req_wdata, write_addr, write_data));
          end
          write_starts[write_started] = (write_starts.exists(write_started) ? write_starts[write_started] : 0) + 1;
          write_start_cycle[write_started] = clk_cycle;
          if (write_starts[write_started] > 1) begin
            fail($sformatf("write %0d reached the core twice", write_started));
          end
          if ({req_addr, 2'b00} == ADDR_GATE) begin
            gate_model <= 25'(merge(32'(gate_model), req_wdata, req_wstrb));
          end
          if ({req_addr, 2'b00} == ADDR_MODEL_XY) begin
            model_xy_model <= 24'(merge(32'(model_xy_model), req_wdata, req_wstrb));
          end
          if ({req_addr, 2'b00} == ADDR_MODEL_Z) begin
            model_z_model <= 12'(merge(32'(model_z_model), req_wdata, req_wstrb));
          end
        end else begin
          if (!read_busy && clk_cycle - read_abandon_cycle > 2) begin
            fail($sformatf("core read of %h with no read in flight", {req_addr, 2'b00}));
          end else if ({req_addr, 2'b00} != read_addr) begin
            fail($sformatf("core read %h differs from the master's %h", {req_addr, 2'b00}, read_addr));
          end
          read_starts[read_started] = (read_starts.exists(read_started) ? read_starts[read_started] : 0) + 1;
          read_start_cycle[read_started] = clk_cycle;
          if (read_starts[read_started] > 1) begin
            fail($sformatf("read %0d reached the core twice", read_started));
          end
          read_expect[read_started] = {req_addr, 2'b00} == ADDR_GATE ? 32'(gate_model) : codebook[{req_addr[9], req_addr[7:2]}];
        end
      end

      if (cfg_valid && cfg_ready && !rst && !write_busy && clk_cycle - write_abandon_cycle > 2) begin
        fail("model write handed to the lanes after its access was abandoned");
      end
      if (code_we && !rst && !write_busy && clk_cycle - write_abandon_cycle > 2) begin
        fail("codebook written after its access was abandoned");
      end

      if (cfg_valid && cfg_ready && !rst) begin
        model_writes[write_started] = (model_writes.exists(write_started) ? model_writes[write_started] : 0) + 1;
        if (model_writes[write_started] > 1 || write_addr != ADDR_MODEL_WRITE) begin
          fail("model write handed to the lanes twice or without its access");
        end
        if (cfg_led != write_data[6:0] || cfg_geom != {model_z_model, model_xy_model}) begin
          fail($sformatf("model write carries led %0d geometry %h", cfg_led, cfg_geom));
        end
      end

      if (code_we && !rst) begin
        if (write_addr[11:8] == 4'h0 || code_addr != {write_addr[9], write_addr[7:2]}) begin
          fail("codebook written without its access");
        end else if (code_wdata != merge(codebook[code_addr], write_data, write_strb)) begin
          fail($sformatf("codebook word %0d written %h, expected %h", code_addr, code_wdata, merge(codebook[code_addr], write_data, write_strb)));
        end
      end
    end
  end

  // outcome of every access
  int answers [5] = '{default: 0};

  always @(write_finished) begin
    int id;
    int starts;
    int effects;
    #0.01;
    id = write_started;
    starts = write_starts.exists(id) ? write_starts[id] : 0;
    effects = model_writes.exists(id) ? model_writes[id] : 0;
    answers[write_outcome]++;
    if (starts > 1) begin
      fail($sformatf("write %0d performed %0d times", id, starts));
    end
    if (write_outcome == int'(OKAY)) begin
      if (starts != 1) begin
        fail($sformatf("write %0d to %h answered OKAY but reached the core %0d times", id, write_addr, starts));
      end else if (write_core_down.exists(id) && write_start_cycle[id] >= write_core_down[id]) begin
        fail($sformatf("write %0d to %h cut by a core reset answered OKAY", id, write_addr));
      end
      if (write_addr == ADDR_MODEL_WRITE && write_strb[0] && effects != 1) begin
        fail($sformatf("model write %0d answered OKAY before the lanes took it", id));
      end
    end else if (write_outcome == int'(SLVERR)) begin
      if (!write_core_down.exists(id)) begin
        fail($sformatf("write %0d to %h answered SLVERR without a core reset", id, write_addr));
      end
    end else if (write_outcome != ABANDONED) begin
      fail($sformatf("write %0d answered %0d", id, write_outcome));
    end
  end

  always @(read_finished) begin
    int id;
    int starts;
    #0.01;
    id = read_started;
    starts = read_starts.exists(id) ? read_starts[id] : 0;
    answers[read_outcome]++;
    if (read_outcome == int'(OKAY)) begin
      if (starts != 1) begin
        fail($sformatf("read %0d of %h answered OKAY but reached the core %0d times", id, read_addr, starts));
      end else if (read_core_down.exists(id) && read_start_cycle[id] >= read_core_down[id]) begin
        fail($sformatf("read %0d of %h cut by a core reset answered OKAY", id, read_addr));
      end else if ((read_addr == ADDR_GATE || (read_addr[11:10] == 2'b00 && read_addr[9] != read_addr[8])) && read_data != read_expect[id]) begin
        fail($sformatf("read %0d of %h gave %h, expected %h", id, read_addr, read_data, read_expect[id]));
      end
    end else if (read_outcome == int'(SLVERR)) begin
      if (!read_core_down.exists(id)) begin
        fail($sformatf("read %0d of %h answered SLVERR without a core reset", id, read_addr));
      end
      if (read_data != 0) begin
        fail("SLVERR read data is not zero");
      end
    end else if (read_outcome != ABANDONED) begin
      fail($sformatf("read %0d answered %0d", id, read_outcome));
    end
  end

  // protocol and reset properties
  assert property (@(posedge aclk) !aresetn |=> !s_axi_bvalid && !s_axi_rvalid && !irq)
    else fail("response or irq high after the first aclk edge of aresetn");
  assert property (@(posedge aclk) !aresetn |=> !s_axi_awready && !s_axi_wready && !s_axi_arready)
    else fail($sformatf("ready high during aresetn %b %b%b%b", aresetn, s_axi_awready, s_axi_wready, s_axi_arready));
  assert property (@(posedge aclk) disable iff (!aresetn) s_axi_bvalid && !s_axi_bready |=> s_axi_bvalid && $stable(s_axi_bresp))
    else fail("write response dropped before bready");
  assert property (@(posedge aclk) disable iff (!aresetn) s_axi_rvalid && !s_axi_rready |=> s_axi_rvalid && $stable(s_axi_rresp) && $stable(s_axi_rdata))
    else fail("read response dropped or changed before rready");
  assert property (@(posedge aclk) disable iff (!reset_seen) core_down && $past(core_down) && $past(core_down, 2) |-> !s_axi_awready && !s_axi_wready && !s_axi_arready)
    else fail("slave ready while the core is in reset or initializing");
  assert property (@(posedge clk) disable iff (!reset_seen) req_valid |-> init_done)
    else fail("register access during core reset or initialization");
  assert property (@(posedge clk) disable iff (!reset_seen || rst || axi_in_reset) cfg_valid && !cfg_ready |=> cfg_valid && $stable(cfg_led) && $stable(cfg_geom))
    else fail("model write withdrawn before cfg_ready");
  assert property (@(posedge clk) disable iff (!reset_seen) init_busy |-> !init_done)
    else fail("init_done during the pass");
  assert property (@(posedge aclk) disable iff (!aresetn) req && !$past(req) |-> !ack)
    else fail("request raised while the previous answer stands");

  // answer bound: the core answers a request within 64 aclk cycles
  int request_age = 0;

  always @(posedge aclk) begin
    request_age <= req ? request_age + 1 : 0;
    if (request_age == 64) begin
      fail($sformatf("request to %h not answered within 64 aclk cycles", {req_addr, 2'b00}));
    end
  end

  // stimulus changes a little after the clock edges
  task automatic after_aclk();
    @(posedge aclk);
    #0.1;
  endtask

  task automatic after_clk();
    @(posedge clk);
    #0.1;
  endtask

  task automatic queue_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb, int aw_delay = 0, int w_delay = 0, int b_delay = 0);
    next_write_addr = addr;
    next_write_data = data;
    next_write_strb = strb;
    next_write_aw_delay = aw_delay;
    next_write_w_delay = w_delay;
    next_write_b_delay = b_delay;
    write_go++;
  endtask

  task automatic queue_read(logic [11:0] addr, int ar_delay = 0, int r_delay = 0);
    next_read_addr = addr;
    next_read_ar_delay = ar_delay;
    next_read_r_delay = r_delay;
    read_go++;
  endtask

  task automatic wait_write();
    wait (write_finished == write_go);
    #0.02;
  endtask

  task automatic wait_read();
    wait (read_finished == read_go);
    #0.02;
  endtask

  task automatic write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb = 4'hF);
    after_aclk();
    queue_write(addr, data, strb, $urandom_range(2), $urandom_range(2), $urandom_range(2));
    wait_write();
    if (write_outcome != int'(OKAY)) begin
      fail($sformatf("write to %h answered %0d", addr, write_outcome));
    end
  endtask

  task automatic read(logic [11:0] addr, output logic [31:0] data);
    after_aclk();
    queue_read(addr, $urandom_range(2), $urandom_range(2));
    wait_read();
    if (read_outcome != int'(OKAY)) begin
      fail($sformatf("read of %h answered %0d", addr, read_outcome));
    end
    data = read_data;
  endtask

  task automatic expect_read(logic [11:0] addr, logic [31:0] value, string what);
    logic [31:0] data;
    read(addr, data);
    if (data !== value) begin
      fail($sformatf("%s: read %h from %h, expected %h", what, data, addr, value));
    end
  endtask

  task automatic wait_core_up();
    wait (init_done === 1'b1 && rst === 1'b0);
    repeat (4) after_aclk();
  endtask

  // a reset in the middle of an access; rst_n drops at any point of a clk
  // cycle, aresetn at an aclk edge as AXI requires
  task automatic cut_access(int kind, int shape, int offset);
    logic [31:0] data;
    data = $urandom;
    wait_core_up();
    after_aclk();
    case (shape)
      0: queue_write(ADDR_GATE, data, 4'($urandom_range(1, 15)), $urandom_range(1), $urandom_range(2), $urandom_range(1));
      1: queue_read(ADDR_CODE + 12'(4 * $urandom_range(127)), 0, $urandom_range(1));
      2: queue_write(ADDR_MODEL_WRITE, data, 4'hF, $urandom_range(2), $urandom_range(1), 0);
      3: queue_write(ADDR_CODE + 12'(4 * $urandom_range(127)), data, 4'($urandom_range(1, 15)), $urandom_range(2), 0, $urandom_range(1));
      default: queue_read(ADDR_GATE, $urandom_range(1), 0);
    endcase
    cfg_ready_percent = shape == 2 ? 10 : 40;
    repeat (offset) after_clk();
    if (kind != 1) begin
      #($urandom_range(0, 1000) * 0.001);
      rst_n = 1'b0;
    end
    if (kind != 0) begin
      after_aclk();
      aresetn = 1'b0;
    end
    if (kind == 1) begin
      repeat (4) after_aclk();
      queue_read(ADDR_GATE);
      aresetn = 1'b1;
    end else begin
      repeat (8) after_clk();
      #0.3;
      rst_n = 1'b1;
      if (kind == 2) begin
        after_aclk();
        aresetn = 1'b1;
      end
      if (shape == 0 || shape == 2 || shape == 3) begin
        queue_read(ADDR_GATE);
      end else begin
        queue_write(ADDR_GATE, $urandom, 4'hF);
      end
    end
    wait_write();
    wait_read();
  endtask

  logic [31:0] value;
  int          start_cycle;
  int          bist_pulses = 0;

  always @(posedge clk) begin
    if (reset_seen && bist_start) begin
      bist_pulses++;
    end
  end

  initial begin
    // power-up with both resets
    repeat (10) after_clk();
    #0.2;
    rst_n = 1'b1;
    after_aclk();
    aresetn = 1'b1;

    // initialization pass
    wait (rst === 1'b0);
    start_cycle = clk_cycle;
    #0.01;
    for (int i = 0; i < 128; i++) begin
      if (init_busy !== 1'b1 || init_addr !== 7'(i) || init_done !== 1'b0) begin
        fail($sformatf("pass cycle %0d: busy %b addr %0d done %b", i, init_busy, init_addr, init_done));
      end
      after_clk();
      #0.01;
    end
    if (init_busy !== 1'b0) begin
      fail("pass longer than 128 cycles");
    end
    wait (init_done === 1'b1);
    if (clk_cycle - start_cycle > 134) begin
      fail($sformatf("init_done %0d cycles after reset", clk_cycle - start_cycle));
    end
    if (s_axi_awready || s_axi_wready || s_axi_arready) begin
      fail("slave ready before the pass ended");
    end

    // reset values
    expect_read(ADDR_VERSION, 32'h43540100, "VERSION");
    expect_read(ADDR_STATUS, 32'h00000421, "STATUS after reset");
    expect_read(ADDR_EVENTS, 32'h0, "EVENTS after reset");
    expect_read(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after reset");
    expect_read(ADDR_GATE, 32'd102400, "GATE after reset");
    expect_read(ADDR_INLIER_THRESH, 32'd2304, "INLIER_THRESH after reset");
    expect_read(ADDR_ID_DECODE, 32'h0404, "ID_DECODE after reset");
    expect_read(ADDR_LED_COUNT, 32'h0, "LED_COUNT after reset");
    expect_read(ADDR_BIST_FAIL, 32'h0, "BIST_FAIL after reset");
    expect_read(ADDR_FOCAL + 12'h8, 32'h0, "FOCAL[1] after reset");

    // byte strobes
    write(ADDR_GATE, 32'hFFFFFFFF, 4'b0101);
    expect_read(ADDR_GATE, 32'h00FF_90FF, "GATE after strobes 0101");
    write(ADDR_GATE, 32'h0123_4567);
    expect_read(ADDR_GATE, 32'h0123_4567 & 32'h01FF_FFFF, "GATE");
    write(ADDR_CENTRE + 12'h10, 32'hFFFF_FFFF);
    expect_read(ADDR_CENTRE + 12'h10, 32'h7FFF_7FFF, "CENTRE[2] spare bits");
    write(ADDR_FOCAL + 12'h18, 32'hA5A5_5A5A, 4'b1100);
    expect_read(ADDR_FOCAL + 12'h18, 32'hA5A5_0000, "FOCAL[3] upper half");
    if (focal[3] !== 32'hA5A5_0000) begin
      fail("focal[3] output");
    end
    write(ADDR_ID_DECODE, 32'hFFFF_FFFF, 4'b0010);
    expect_read(ADDR_ID_DECODE, 32'h3F04, "ID_DECODE min_margin only");
    write(ADDR_LED_COUNT, 32'h0000_3064);
    expect_read(ADDR_LED_COUNT, 32'h0000_3064, "LED_COUNT as written");
    #0.01;
    if (led_count0 !== 7'd64 || led_count1 !== 7'd48) begin
      fail($sformatf("led counts %0d %0d, expected 64 48", led_count0, led_count1));
    end

    // unmapped addresses
    write(12'h034, 32'hFFFF_FFFF);
    expect_read(12'h034, 32'h0, "unmapped 0x034");
    expect_read(12'hFFC, 32'h0, "unmapped 0xFFC");
    expect_read(12'h300, 32'h0, "unmapped 0x300");
    expect_read(ADDR_MODEL_WRITE, 32'h0, "MODEL_WRITE reads 0");

    // status inputs
    camera_busy = 4'b1010;
    queue_empty = 1'b0;
    bist_busy = 1'b1;
    cur_frame[2] = 16'hBEEF;
    cur_frame_valid[2] = 1'b1;
    expect_read(ADDR_STATUS, 32'h0000_02A3, "STATUS with camera busy");
    expect_read(ADDR_FRAME + 12'h8, 32'h0001_BEEF, "FRAME[2]");
    cur_frame[1] = 16'h1234;
    expect_read(ADDR_FRAME + 12'h4, 32'h0, "FRAME[1] before any association");
    camera_busy = '0;
    queue_empty = 1'b1;
    bist_busy = 1'b0;

    // codebook read-modify-write
    for (int i = 0; i < 128; i += 9) begin
      write(ADDR_CODE + 12'(4 * i), $urandom);
    end
    for (int i = 0; i < 128; i += 9) begin
      expect_read(ADDR_CODE + 12'(4 * i), codebook[i], "CODE word");
    end
    value = merge(codebook[127], 32'h1122_3344, 4'b0110);
    write(ADDR_CODE + 12'h1FC, 32'h1122_3344, 4'b0110);
    expect_read(ADDR_CODE + 12'h1FC, value, "CODE[127] after a strobed write");
    value = merge(codebook[0], 32'hCAFE_F00D, 4'b1001);
    write(ADDR_CODE, 32'hCAFE_F00D, 4'b1001);
    expect_read(ADDR_CODE, value, "CODE[0] after a strobed write");

    // model write waits for every lane
    cfg_ready_percent = 0;
    write(ADDR_MODEL_XY, 32'h00AB_C123);
    write(ADDR_MODEL_Z, 32'h0000_0FED);
    after_aclk();
    queue_write(ADDR_MODEL_WRITE, 32'h0000_0055, 4'hF);
    repeat (40) after_aclk();
    if (write_finished == write_go) begin
      fail("model write answered before cfg_ready");
    end
    if (cfg_valid !== 1'b1 || cfg_led !== 7'h55 || cfg_geom !== 36'hFED_ABC_123) begin
      fail("model write not offered to the lanes");
    end
    cfg_ready_percent = 40;
    wait_write();
    if (write_outcome != int'(OKAY)) begin
      fail("model write answer");
    end
    write(ADDR_MODEL_WRITE, 32'h0000_0011, 4'b1110);

    // events: a pulse in the same cycle as its clearing write stays
    write(ADDR_IRQ_ENABLE, 32'h0000_0104);
    after_clk();
    overflow_event = 4'b0100;
    after_clk();
    overflow_event = 4'b0000;
    repeat (8) after_aclk();
    if (irq !== 1'b1) begin
      fail("irq not raised by an enabled event");
    end
    fork
      write(ADDR_EVENTS, 32'h0000_0004);
      begin
        wait (req_valid === 1'b1);
        #0.1;
        track_full_event = 4'b0001;
        overflow_event = 4'b0100;
        after_clk();
        track_full_event = 4'b0000;
        overflow_event = 4'b0000;
      end
    join
    expect_read(ADDR_EVENTS, 32'h0000_0014, "EVENTS after a clear meeting new events");
    write(ADDR_EVENTS, 32'h0000_0010);
    expect_read(ADDR_EVENTS, 32'h0000_0004, "EVENTS after clearing track_full[0]");
    write(ADDR_EVENTS, 32'hFFFF_FFFF, 4'b1110);
    expect_read(ADDR_EVENTS, 32'h0000_0004, "EVENTS clear without its byte strobe");
    write(ADDR_EVENTS, 32'h0000_0004);
    repeat (8) after_aclk();
    if (irq !== 1'b0) begin
      fail("irq stays after the clear");
    end

    // bist start, done event and pins
    write(ADDR_BIST_CTRL, 32'h0000_0001, 4'b1110);
    write(ADDR_BIST_CTRL, 32'h0000_0000);
    if (bist_pulses != 0) begin
      fail("bist start without a strobed 1");
    end
    write(ADDR_BIST_CTRL, 32'h0000_0001);
    if (bist_pulses != 1) begin
      fail($sformatf("%0d bist start pulses for one write", bist_pulses));
    end
    bist_fail_flags = MACROS'(1) << (BIST_MODEL + 1);
    bist_fail_any = 1'b1;
    bist_done = 1'b1;
    repeat (4) after_aclk();
    if (bist_done_pin !== 1'b1 || bist_fail_pin !== 1'b1) begin
      fail("bist pins do not follow");
    end
    expect_read(ADDR_BIST_FAIL, 32'h0004_0000, "BIST_FAIL");
    expect_read(ADDR_EVENTS, 32'h0000_0100, "EVENTS.bist_done");
    expect_read(ADDR_STATUS, 32'h0000_042D, "STATUS after bist");
    if (irq !== 1'b1) begin
      fail("irq for bist_done");
    end
    write(ADDR_EVENTS, 32'h0000_0100, 4'b0010);
    bist_done = 1'b0;
    bist_fail_any = 1'b0;
    bist_fail_flags = '0;

    // a complete write and a read waiting together: the write goes first
    for (int trial = 0; trial < 4; trial++) begin
      after_aclk();
      order_armed = 1'b1;
      queue_write(ADDR_GATE, 32'(trial + 5), 4'hF);
      queue_read(ADDR_GATE);
      wait_write();
      wait_read();
      if (first_in_order !== 1'b1) begin
        fail("read went ahead of a waiting write");
      end
      if (read_data !== 32'(trial + 5)) begin
        fail("read did not see the write ahead of it");
      end
    end

    // a read waiting behind an unanswered write through a core reset
    after_aclk();
    queue_write(ADDR_GATE, 32'h0000_1234, 4'hF, 0, 0, 300);
    queue_read(ADDR_GATE);
    repeat (12) after_clk();
    rst_n = 1'b0;
    repeat (8) after_clk();
    rst_n = 1'b1;
    wait_write();
    wait_read();
    if (write_outcome != int'(OKAY) || read_outcome != int'(SLVERR)) begin
      fail($sformatf("write and waiting read through a core reset answered %0d and %0d", write_outcome, read_outcome));
    end
    wait_core_up();

    // aw and w in either order and with gaps
    for (int trial = 0; trial < 40; trial++) begin
      after_aclk();
      queue_write(ADDR_INLIER_THRESH, $urandom, 4'($urandom), $urandom_range(5), $urandom_range(5), $urandom_range(3));
      wait_write();
      if (write_outcome != int'(OKAY)) begin
        fail("write with gaps");
      end
    end
    write(ADDR_INLIER_THRESH, 32'h0000_0900);
    expect_read(ADDR_INLIER_THRESH, 32'h0000_0900, "INLIER_THRESH");

    // resets of each domain in every cycle of an access
    for (int kind = 0; kind < 3; kind++) begin
      for (int shape = 0; shape < 5; shape++) begin
        for (int offset = 0; offset < OFFSETS; offset++) begin
          cut_access(kind, shape, offset);
        end
      end
    end
    wait_core_up();
    expect_read(ADDR_VERSION, 32'h43540100, "VERSION at the end");

    if (errors == 0) begin
      $display("PASS: regs_axi_tb, %0d writes and %0d reads (%0d OKAY, %0d SLVERR, %0d abandoned), resets in %0d cycles of each access",
               write_go, read_go, answers[0], answers[2], answers[4], OFFSETS);
    end else begin
      $display("FAIL: regs_axi_tb, %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL: regs_axi_tb watchdog");
    $finish;
  end

endmodule
