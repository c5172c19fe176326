module maputo_cta (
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

  logic       rst;
  logic       read_pending;
  logic       address_taken;
  logic       data_taken;
  logic [1:0] beats_left;

  assign rst = ~rst_n;
  assign s_axi_rdata = 32'h1;
  assign s_axi_rresp = 2'b00;
  assign s_axi_bresp = 2'b00;
  assign bist_done = 1'b0;
  assign bist_fail = 1'b0;
  assign scan_out = '0;

  // ports that always take a transfer once out of reset
  always_ff @(posedge clk) begin
    if (rst) begin
      blob_ready <= 1'b0;
      dsp_pose_ready <= 1'b0;
    end else begin
      blob_ready <= 1'b1;
      dsp_pose_ready <= 1'b1;
    end
  end

  // two result beats for every pose
  always_ff @(posedge clk) begin
    if (rst) begin
      beats_left <= '0;
      dsp_result_valid <= 1'b0;
    end else if (dsp_pose_valid && dsp_pose_ready) begin
      beats_left <= 2'd2;
      dsp_result_valid <= 1'b1;
    end else if (dsp_result_valid && dsp_result_ready) begin
      beats_left <= beats_left - 2'd1;
      dsp_result_valid <= beats_left > 2'd1;
    end
  end

  // fault: the result data register is never loaded, so it is unknown while valid is high
  always_ff @(posedge clk) begin
    dsp_result_data <= dsp_result_data;
  end

  // axi answers: every read returns 1, every write is taken
  always_ff @(posedge aclk) begin
    if (!aresetn) begin
      s_axi_arready <= 1'b0;
      s_axi_rvalid <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      address_taken <= 1'b0;
      data_taken <= 1'b0;
    end else begin
      s_axi_arready <= !s_axi_rvalid && !(s_axi_arvalid && s_axi_arready);
      if (s_axi_arvalid && s_axi_arready) begin
        s_axi_rvalid <= 1'b1;
      end else if (s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end
      s_axi_awready <= !address_taken && !(s_axi_awvalid && s_axi_awready);
      s_axi_wready <= !data_taken && !(s_axi_wvalid && s_axi_wready);
      if (s_axi_awvalid && s_axi_awready) begin
        address_taken <= 1'b1;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        data_taken <= 1'b1;
      end
      if (address_taken && data_taken && !s_axi_bvalid) begin
        s_axi_bvalid <= 1'b1;
        address_taken <= 1'b0;
        data_taken <= 1'b0;
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end
    end
  end

  // fault: the interrupt register has no reset
  always_ff @(posedge aclk) begin
    irq <= irq;
  end

endmodule
