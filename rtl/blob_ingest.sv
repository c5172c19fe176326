module blob_ingest (
  input  logic             clk,
  input  logic             rst,
  input  logic             rst_port,
  input  logic             init_done,

  input  logic             blob_valid,
  output logic             blob_ready,
  input  logic [1:0]       blob_camera,
  input  logic [63:0]      blob_data,

  output logic [7:0]       mem_ce,
  output logic [7:0]       mem_we,
  output logic [7:0][7:0]  mem_addr,
  output logic [63:0]      mem_wdata,

  output logic [3:0]       frame_valid,
  output logic [3:0]       frame_bank,
  output logic [3:0][8:0]  frame_count,
  output logic [3:0][15:0] frame_number,
  input  logic [3:0]       frame_done,

  input  logic [3:0]       lane_rd_en,
  input  logic [3:0][7:0]  lane_rd_addr,

  output logic [3:0]       overflow_event
);

  localparam logic [8:0] BANK_FULL = 9'd256;

  logic             pin_valid;
  logic [1:0]       pin_camera;
  logic [63:0]      pin_data;
  logic             skid_valid;
  logic [1:0]       skid_camera;
  logic [63:0]      skid_data;

  logic             head_valid;
  logic [1:0]       head_camera;
  logic [63:0]      head_data;
  logic             head_end;
  logic             take;
  logic             pin_leaves;
  logic             skid_next;
  logic             head_held;
  logic             pin_held;
  logic             held_next;

  logic [3:0]       fill_bank;
  logic [3:0][8:0]  fill_count;
  logic [7:0]       write_ce;
  logic [7:0]       write_addr;

  // oldest record first: the skid register, then the pin register
  assign head_valid = skid_valid | pin_valid;
  assign head_camera = skid_valid ? skid_camera : pin_camera;
  assign head_data = skid_valid ? skid_data : pin_data;
  assign head_end = head_data[63];

  // an end-of-frame record waits until the camera's other bank is free
  assign take = head_valid && (!head_end || !frame_valid[head_camera]);

  // a record left in the pin register moves on whenever the skid register
  // can hold it, so a ready pin register is always empty at the next edge
  assign pin_leaves = pin_valid && (!skid_valid || take);
  assign skid_next = skid_valid ? !take || pin_valid : pin_valid && !take;

  // pin and skid registers
  always_ff @(posedge clk) begin
    if (blob_ready) begin
      pin_camera <= blob_camera;
      pin_data <= blob_data;
    end
    if (skid_valid ? take : pin_valid && !take) begin
      skid_camera <= pin_camera;
      skid_data <= pin_data;
    end
    if (rst) begin
      pin_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      pin_valid <= blob_ready ? blob_valid : pin_valid && !pin_leaves;
      skid_valid <= skid_next;
    end
  end

  // records back up only behind a held end-of-frame record, so ready falls
  // when the next head is one; a record arriving in the same cycle is the one
  // that the skid register holds, and no pin reaches the ready register
  assign head_held = head_valid && !take;
  assign pin_held = pin_valid && pin_data[63] && (frame_valid[pin_camera] || (head_end && head_camera == pin_camera));
  assign held_next = head_held || (skid_valid && take && pin_held);

  always_ff @(posedge clk) begin
    if (rst_port) begin
      blob_ready <= 1'b0;
    end else begin
      blob_ready <= init_done && !held_next;
    end
  end

  // bank fill and swap
  always_ff @(posedge clk) begin
    write_ce <= 8'd0;
    overflow_event <= 4'd0;

    for (int c = 0; c < 4; c++) begin
      if (frame_done[c]) begin
        frame_valid[c] <= 1'b0;
      end
    end

    if (take) begin
      if (head_end) begin
        frame_valid[head_camera] <= 1'b1;
        frame_count[head_camera] <= fill_count[head_camera];
        frame_number[head_camera] <= head_data[15:0];
        fill_bank[head_camera] <= !fill_bank[head_camera];
        fill_count[head_camera] <= 9'd0;
      end else if (fill_count[head_camera] == BANK_FULL) begin
        overflow_event[head_camera] <= 1'b1;
      end else begin
        write_ce[{head_camera, fill_bank[head_camera]}] <= 1'b1;
        write_addr <= fill_count[head_camera][7:0];
        mem_wdata <= head_data;
        fill_count[head_camera] <= fill_count[head_camera] + 9'd1;
      end
    end

    if (rst) begin
      write_ce <= 8'd0;
      overflow_event <= 4'd0;
      frame_valid <= 4'd0;
      fill_bank <= 4'd0;
      fill_count <= '0;
    end
  end

  assign frame_bank = ~fill_bank;

  // blob buffer ports: the fill bank takes writes, the settled bank the
  // lane's reads
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      for (int b = 0; b < 2; b++) begin
        if (fill_bank[c] == 1'(b)) begin
          mem_ce[2 * c + b] = write_ce[2 * c + b];
          mem_addr[2 * c + b] = write_addr;
        end else begin
          mem_ce[2 * c + b] = lane_rd_en[c];
          mem_addr[2 * c + b] = lane_rd_addr[c];
        end
      end
    end
  end

  assign mem_we = write_ce;

endmodule
