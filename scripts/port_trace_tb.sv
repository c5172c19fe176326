module port_trace_writer (
  input logic         clk,
  input logic         aclk,
  input logic         rst_n,
  input logic         aresetn,
  input logic         dsp_pose_valid,
  input logic         dsp_pose_ready,
  input logic [255:0] dsp_pose_data,
  input logic         dsp_result_valid,
  input logic         dsp_result_ready,
  input logic [255:0] dsp_result_data,
  input logic         blob_valid,
  input logic         blob_ready,
  input logic [1:0]   blob_camera,
  input logic [63:0]  blob_data,
  input logic         s_axi_awvalid,
  input logic         s_axi_awready,
  input logic [11:0]  s_axi_awaddr,
  input logic         s_axi_wvalid,
  input logic         s_axi_wready,
  input logic [31:0]  s_axi_wdata,
  input logic [3:0]   s_axi_wstrb,
  input logic         s_axi_bvalid,
  input logic         s_axi_bready,
  input logic [1:0]   s_axi_bresp,
  input logic         s_axi_arvalid,
  input logic         s_axi_arready,
  input logic [11:0]  s_axi_araddr,
  input logic         s_axi_rvalid,
  input logic         s_axi_rready,
  input logic [31:0]  s_axi_rdata,
  input logic [1:0]   s_axi_rresp,
  input logic         irq,
  input logic         bist_mode,
  input logic         bist_done,
  input logic         bist_fail,
  input logic [15:0]  scan_in,
  input logic [15:0]  scan_out,
  input logic         scan_en,
  input logic         scan_mode
);

  // every port of the design top, in the order of its declaration
  string names [39] = '{
    "clk", "aclk", "rst_n", "aresetn",
    "dsp_pose_valid", "dsp_pose_ready", "dsp_pose_data", "dsp_result_valid", "dsp_result_ready", "dsp_result_data",
    "blob_valid", "blob_ready", "blob_camera", "blob_data",
    "s_axi_awvalid", "s_axi_awready", "s_axi_awaddr", "s_axi_wvalid", "s_axi_wready", "s_axi_wdata", "s_axi_wstrb",
    "s_axi_bvalid", "s_axi_bready", "s_axi_bresp", "s_axi_arvalid", "s_axi_arready", "s_axi_araddr",
    "s_axi_rvalid", "s_axi_rready", "s_axi_rdata", "s_axi_rresp", "irq",
    "bist_mode", "bist_done", "bist_fail", "scan_in", "scan_out", "scan_en", "scan_mode"
  };

  int     file = 0;
  string  path;
  real    period_ns = 1.25;
  real    now_ns;
  longint cycle = 0;

  // One line a clk cycle, taken a quarter period after the rising edge: the
  // bench drives its inputs on the falling edge and the outputs have settled
  // from the rising one, so neither simulator orders this sample against them.
  // The time goes through a real variable, because one simulator truncates
  // $realtime to whole units inside an integer cast.
  initial begin
    if (!$value$plusargs("port_trace=%s", path)) begin
      $fatal(1, "port_trace_writer: no +port_trace=PATH");
    end
    void'($value$plusargs("period_ns=%f", period_ns));
    file = $fopen(path, "w");
    if (file == 0) begin
      $fatal(1, "port_trace_writer: cannot write %s", path);
    end
    $fwrite(file, "# port trace written by scripts/port_trace_tb.sv\n# cycle time_ps");
    foreach (names[index]) begin
      $fwrite(file, " %s", names[index]);
    end
    $fwrite(file, "\n");
    forever begin
      @(posedge clk);
      cycle++;
      #(period_ns / 4.0);
      now_ns = $realtime;
      $fwrite(file, "%0d %0.0f", cycle, now_ns * 1000.0);
      $fwrite(file, " %b %b %b %b", clk, aclk, rst_n, aresetn);
      $fwrite(file, " %b %b %h %b %b %h", dsp_pose_valid, dsp_pose_ready, dsp_pose_data, dsp_result_valid,
              dsp_result_ready, dsp_result_data);
      $fwrite(file, " %b %b %h %h", blob_valid, blob_ready, blob_camera, blob_data);
      $fwrite(file, " %b %b %h %b %b %h %h", s_axi_awvalid, s_axi_awready, s_axi_awaddr, s_axi_wvalid, s_axi_wready,
              s_axi_wdata, s_axi_wstrb);
      $fwrite(file, " %b %b %h %b %b %h", s_axi_bvalid, s_axi_bready, s_axi_bresp, s_axi_arvalid, s_axi_arready,
              s_axi_araddr);
      $fwrite(file, " %b %b %h %h %b", s_axi_rvalid, s_axi_rready, s_axi_rdata, s_axi_rresp, irq);
      $fwrite(file, " %b %b %b %h %h %b %b\n", bist_mode, bist_done, bist_fail, scan_in, scan_out, scan_en, scan_mode);
    end
  end

  final begin
    if (file != 0) begin
      $fclose(file);
    end
  end

endmodule

// the locked bench as it is, its ports traced
module port_trace_harness;

  maputo_cta_tb bench ();

  port_trace_writer u_writer (
    .clk(bench.clk),
    .aclk(bench.aclk),
    .rst_n(bench.rst_n),
    .aresetn(bench.aresetn),
    .dsp_pose_valid(bench.dsp_pose_valid),
    .dsp_pose_ready(bench.dsp_pose_ready),
    .dsp_pose_data(bench.dsp_pose_data),
    .dsp_result_valid(bench.dsp_result_valid),
    .dsp_result_ready(bench.dsp_result_ready),
    .dsp_result_data(bench.dsp_result_data),
    .blob_valid(bench.blob_valid),
    .blob_ready(bench.blob_ready),
    .blob_camera(bench.blob_camera),
    .blob_data(bench.blob_data),
    .s_axi_awvalid(bench.s_axi_awvalid),
    .s_axi_awready(bench.s_axi_awready),
    .s_axi_awaddr(bench.s_axi_awaddr),
    .s_axi_wvalid(bench.s_axi_wvalid),
    .s_axi_wready(bench.s_axi_wready),
    .s_axi_wdata(bench.s_axi_wdata),
    .s_axi_wstrb(bench.s_axi_wstrb),
    .s_axi_bvalid(bench.s_axi_bvalid),
    .s_axi_bready(bench.s_axi_bready),
    .s_axi_bresp(bench.s_axi_bresp),
    .s_axi_arvalid(bench.s_axi_arvalid),
    .s_axi_arready(bench.s_axi_arready),
    .s_axi_araddr(bench.s_axi_araddr),
    .s_axi_rvalid(bench.s_axi_rvalid),
    .s_axi_rready(bench.s_axi_rready),
    .s_axi_rdata(bench.s_axi_rdata),
    .s_axi_rresp(bench.s_axi_rresp),
    .irq(bench.irq),
    .bist_mode(bench.bist_mode),
    .bist_done(bench.bist_done),
    .bist_fail(bench.bist_fail),
    .scan_in(bench.scan_in),
    .scan_out(bench.scan_out),
    .scan_en(bench.scan_en),
    .scan_mode(bench.scan_mode)
  );

endmodule

// the design alone, its inputs replayed cycle by cycle from another run's trace
module port_replay_harness;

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

`ifdef MAPUTO_CTA_X2
  maputo_cta_x2 dut (.*);
`else
  maputo_cta dut (.*);
`endif

  port_trace_writer u_writer (.*);

  real    period_ns = 1.25;
  int     file = 0;
  string  path;
  int     fields;
  longint cycles = 0;

  // A power-up state can break an assertion before reset has acted, so
  // assertions are judged once both resets have been low for four clk edges.
  int reset_edges = 0;

  initial begin
    $assertoff;
    while (reset_edges < 4) begin
      @(posedge clk);
      reset_edges = rst_n === 1'b0 && aresetn === 1'b0 ? reset_edges + 1 : 0;
    end
    $asserton;
  end

  // the clocks as the bench makes them
  initial begin
    clk = 1'b0;
    aclk = 1'b0;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      aclk = !aclk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // The inputs that a trace shows in a cycle were on the pins at that
  // cycle's rising edge, so each line is applied at the falling edge before
  // it, the first at time 0. The lines are timed by delays and not by the
  // falling edge, because a four-state start would count time 0 as one.
  initial begin
    if (!$value$plusargs("replay=%s", path)) begin
      $fatal(1, "port_replay_harness: no +replay=PATH");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "port_replay_harness: cannot read %s", path);
    end
    forever begin
      fields = $fscanf(file, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n", rst_n, aresetn,
                       dsp_pose_valid, dsp_pose_data, dsp_result_ready, blob_valid, blob_camera, blob_data,
                       s_axi_awvalid, s_axi_awaddr, s_axi_wvalid, s_axi_wdata, s_axi_wstrb, s_axi_bready,
                       s_axi_arvalid, s_axi_araddr, s_axi_rready, bist_mode, scan_in, scan_en, scan_mode);
      if (fields != 21) begin
        break;
      end
      cycles++;
      #(period_ns);
    end
    $display("REPLAY END %0d cycles", cycles);
    #(period_ns / 2.0);
    $finish;
  end

endmodule
