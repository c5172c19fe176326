module xcheck_tb;

  // unit and precision are declared in the module, because a `timescale left by an earlier file, such as the
  // kit's 1ns/10ps, would round a 0.625 ns half period to 0.63 ns
  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_PERIOD_NS = 1.25;
  localparam int RESET_CYCLES = 16;
  localparam int CHECK_FROM_CYCLES = 1;
  localparam int IDLE_CYCLES = 200;
  localparam int WATCHDOG_CYCLES = 20000;
  localparam int CONTROLS = 27;

  localparam logic [11:0] VERSION = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] LED_COUNT = 12'h01C;

  logic         clk;
  logic         aclk;
  logic         rst_n;
  logic         aresetn;
  logic         dsp_pose_valid;
  logic         dsp_pose_ready;
  logic [255:0] dsp_pose_data;
  logic         dsp_result_valid;
  logic         dsp_result_ready;
  logic [255:0] dsp_result_data;
  logic         blob_valid;
  logic         blob_ready;
  logic [1:0]   blob_camera;
  logic [63:0]  blob_data;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         irq;
  logic         bist_mode;
  logic         bist_done;
  logic         bist_fail;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic         scan_en;
  logic         scan_mode;

  // the derivative's bench define picks its top
`ifdef MAPUTO_CTA_X2
  maputo_cta_x2 dut (.*);
`else
  maputo_cta dut (.*);
`endif

  string names [CONTROLS];
  logic  values [CONTROLS];
  int    unknown_count [CONTROLS + 3];
  int    unknown_first [CONTROLS + 3];
  bit    checking;
  int    cycle;
  int    beats;

  // aclk is clk divided by two, rising edges aligned
  initial begin
    clk = 1'b0;
    aclk = 1'b0;
    forever begin
      #(CLK_PERIOD_NS / 2.0);
      clk = ~clk;
      if (clk) begin
        aclk = ~aclk;
      end
    end
  end

  // clock periods as simulated
  initial begin
    realtime rise;
    $timeformat(-9, 3, " ns", 0);
    @(posedge clk);
    rise = $realtime;
    @(posedge clk);
    $display("CLOCK clk period %t", $realtime - rise);
  end

  initial begin
    realtime rise;
    @(posedge aclk);
    rise = $realtime;
    @(posedge aclk);
    $display("CLOCK aclk period %t", $realtime - rise);
  end

  initial begin
    names[0] = "dsp_pose_ready";
    names[1] = "dsp_result_valid";
    names[2] = "blob_ready";
    names[3] = "s_axi_awready";
    names[4] = "s_axi_wready";
    names[5] = "s_axi_bvalid";
    names[6] = "s_axi_arready";
    names[7] = "s_axi_rvalid";
    names[8] = "irq";
    names[9] = "bist_done";
    names[10] = "bist_fail";
    for (int chain = 0; chain < 16; chain++) begin
      names[11 + chain] = $sformatf("scan_out[%0d]", chain);
    end
    for (int index = 0; index < CONTROLS + 3; index++) begin
      unknown_count[index] = 0;
      unknown_first[index] = -1;
    end
  end

  always_comb begin
    values[0] = dsp_pose_ready;
    values[1] = dsp_result_valid;
    values[2] = blob_ready;
    values[3] = s_axi_awready;
    values[4] = s_axi_wready;
    values[5] = s_axi_bvalid;
    values[6] = s_axi_arready;
    values[7] = s_axi_rvalid;
    values[8] = irq;
    values[9] = bist_done;
    values[10] = bist_fail;
    for (int chain = 0; chain < 16; chain++) begin
      values[11 + chain] = scan_out[chain];
    end
  end

  function automatic void note_unknown(int index);
    if (unknown_first[index] < 0) begin
      unknown_first[index] = cycle;
    end
    unknown_count[index]++;
  endfunction

  // outputs are read at falling edges, half a cycle after they change
  always @(negedge clk) begin
    if (checking) begin
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(values[index])) begin
          note_unknown(index);
        end
      end
      if (dsp_result_valid === 1'b1 && $isunknown(dsp_result_data)) begin
        note_unknown(CONTROLS);
      end
      if (s_axi_rvalid === 1'b1 && $isunknown({s_axi_rdata, s_axi_rresp})) begin
        note_unknown(CONTROLS + 1);
      end
      if (s_axi_bvalid === 1'b1 && $isunknown(s_axi_bresp)) begin
        note_unknown(CONTROLS + 2);
      end
      if (dsp_result_valid === 1'b1 && dsp_result_ready === 1'b1) begin
        beats++;
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n && aresetn) begin
      cycle++;
      checking = cycle >= CHECK_FROM_CYCLES;
    end
    if (cycle > WATCHDOG_CYCLES) begin
      $display("XCHECK FAIL the traffic did not finish within %0d cycles", WATCHDOG_CYCLES);
      $fatal(1, "watchdog");
    end
  end

  // the falling clk edge after a rising aclk edge, and the one before the next rising aclk edge
  task automatic after_aclk_edge();
    do begin
      @(negedge clk);
    end while (aclk !== 1'b1);
  endtask

  task automatic before_aclk_edge();
    do begin
      @(negedge clk);
    end while (aclk !== 1'b0);
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    bit taken;
    after_aclk_edge();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    do begin
      before_aclk_edge();
      taken = s_axi_arready === 1'b1;
      after_aclk_edge();
    end while (!taken);
    s_axi_arvalid = 1'b0;
    before_aclk_edge();
    while (s_axi_rvalid !== 1'b1) begin
      before_aclk_edge();
    end
    data = s_axi_rdata;
    after_aclk_edge();
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    bit address_taken;
    bit data_taken;
    after_aclk_edge();
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    s_axi_wvalid = 1'b1;
    while (s_axi_awvalid || s_axi_wvalid) begin
      before_aclk_edge();
      address_taken = s_axi_awvalid && s_axi_awready === 1'b1;
      data_taken = s_axi_wvalid && s_axi_wready === 1'b1;
      after_aclk_edge();
      if (address_taken) begin
        s_axi_awvalid = 1'b0;
      end
      if (data_taken) begin
        s_axi_wvalid = 1'b0;
      end
    end
    before_aclk_edge();
    while (s_axi_bvalid !== 1'b1) begin
      before_aclk_edge();
    end
    after_aclk_edge();
  endtask

  // a record is taken at the rising edge after a falling edge that sees valid and ready
  task automatic send_blob(input logic [1:0] camera, input logic [63:0] record);
    @(negedge clk);
    blob_camera = camera;
    blob_data = record;
    blob_valid = 1'b1;
    while (blob_ready !== 1'b1) begin
      @(negedge clk);
    end
    @(negedge clk);
    blob_valid = 1'b0;
  endtask

  task automatic send_pose(input logic [255:0] pose);
    @(negedge clk);
    dsp_pose_data = pose;
    dsp_pose_valid = 1'b1;
    while (dsp_pose_ready !== 1'b1) begin
      @(negedge clk);
    end
    @(negedge clk);
    dsp_pose_valid = 1'b0;
  endtask

  initial begin
    logic [31:0]  data;
    logic [255:0] pose;
    int           failed;
    string        listed;

    checking = 1'b0;
    cycle = 0;
    beats = 0;
    rst_n = 1'b0;
    aresetn = 1'b0;
    dsp_pose_valid = 1'b0;
    dsp_pose_data = '0;
    dsp_result_ready = 1'b1;
    blob_valid = 1'b0;
    blob_camera = '0;
    blob_data = '0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b1;
    bist_mode = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    // both resets together, released just after a rising aclk edge
    repeat (RESET_CYCLES) begin
      @(negedge clk);
    end
    after_aclk_edge();
    rst_n = 1'b1;
    aresetn = 1'b1;

    // registers after the initialization pass
    do begin
      axi_read(STATUS, data);
    end while (data[0] !== 1'b1);
    axi_read(VERSION, data);
    axi_write(LED_COUNT, 32'd3);
    axi_write(IRQ_ENABLE, 32'h1ff);

    // one blob and the end of its frame, then a pose of that frame
    send_blob(2'd0, {1'b0, 33'd0, 15'd3200, 15'd1600});
    send_blob(2'd0, {1'b1, 47'd0, 16'd1});
    pose = '0;
    pose[15:0] = 16'd16384;
    pose[79:64] = 16'd16384;
    pose[143:128] = 16'd16384;
    pose[203:184] = 20'd4096;
    pose[223:208] = 16'd1;
    pose[239:224] = 16'h5a5a;
    send_pose(pose);
    while (beats < 2) begin
      @(negedge clk);
    end
    repeat (IDLE_CYCLES) begin
      @(negedge clk);
    end

    failed = 0;
    for (int index = 0; index < CONTROLS + 3; index++) begin
      if (unknown_count[index] > 0) begin
        failed++;
        $display("XCHECK FAIL %s unknown in %0d cycles, first %0d cycles after release", index < CONTROLS ? names[index] :
                 index == CONTROLS ? "dsp_result_data while dsp_result_valid" :
                 index == CONTROLS + 1 ? "s_axi_rdata or s_axi_rresp while s_axi_rvalid" :
                 "s_axi_bresp while s_axi_bvalid", unknown_count[index], unknown_first[index]);
      end
    end
    listed = names[0];
    for (int index = 1; index < 11; index++) begin
      listed = {listed, ", ", names[index]};
    end
    if (failed == 0) begin
      $display("XCHECK PASS %s and scan_out[15:0] known in every cycle from %0d to %0d after release, %s; %0d result beats",
               listed, CHECK_FROM_CYCLES, cycle,
               "dsp_result_data, s_axi_rdata, s_axi_rresp and s_axi_bresp while their valid is high", beats);
    end else begin
      $display("XCHECK FAIL %0d outputs unknown after release", failed);
    end
    $finish;
  end

endmodule
