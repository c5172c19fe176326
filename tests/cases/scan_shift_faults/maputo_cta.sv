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

  localparam int LENGTH = 3;

  logic [15:0] last;
  logic [15:0] chain_out;

  assign dsp_pose_ready = 1'b0;
  assign dsp_result_valid = 1'b0;
  assign dsp_result_data = '0;
  assign blob_ready = 1'b0;
  assign s_axi_awready = 1'b0;
  assign s_axi_wready = 1'b0;
  assign s_axi_bvalid = 1'b0;
  assign s_axi_bresp = '0;
  assign s_axi_arready = 1'b0;
  assign s_axi_rvalid = 1'b0;
  assign s_axi_rdata = '0;
  assign s_axi_rresp = '0;
  assign irq = 1'b0;
  assign bist_done = 1'b0;
  assign bist_fail = 1'b0;

  // chains of three scan flip-flops; chain 5 passes to aclk behind a lockup latch
  for (genvar chain = 0; chain < 16; chain++) begin : gen_chain
    logic [LENGTH:0] link;
    logic            locked;

    assign link[0] = scan_in[chain];
    for (genvar stage = 0; stage < LENGTH; stage++) begin : gen_stage
      if (chain == 2 && stage == 1) begin : gen_left_out
        assign link[stage + 1] = link[stage];
      end else if (chain == 5 && stage > 0) begin : gen_axi_clock
        if (stage == 1) begin : gen_lockup
          DLLx1_ASAP7_75t_R u_lockup (.CLK(clk), .D(link[stage]), .Q(locked));
          SDFHx1_ASAP7_75t_R u_flop (.CLK(aclk), .D(1'b0), .SE(scan_en), .SI(locked), .QN(link[stage + 1]));
        end else begin : gen_flop
          SDFHx1_ASAP7_75t_R u_flop (.CLK(aclk), .D(1'b0), .SE(scan_en), .SI(link[stage]), .QN(link[stage + 1]));
        end
      end else begin : gen_flop
        SDFHx1_ASAP7_75t_R u_flop (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(link[stage]), .QN(link[stage + 1]));
      end
    end
    assign last[chain] = link[LENGTH];
  end

  // faults: chain 2 has a flip-flop left out, 9 and 10 cross, 12 inverts once more
  always_comb begin
    chain_out = last;
    chain_out[9] = last[10];
    chain_out[10] = last[9];
    chain_out[12] = ~last[12];
  end

  for (genvar chain = 0; chain < 16; chain++) begin : gen_out
    AND2x2_ASAP7_75t_R u_gate (.A(chain_out[chain]), .B(scan_mode), .Y(scan_out[chain]));
  end

endmodule
