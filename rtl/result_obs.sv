module result_obs
  import maputo_cta_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic [1:0]        slot,
  input  logic              start,
  input  logic [1:0]        camera,
  input  logic [15:0]       frame,
  output logic [3:0]        obs_rd_en,
  output logic [6:0]        obs_rd_addr,
  input  logic [3:0][63:0]  trk_rdata,
  output logic              beat_valid,
  output logic              beat_last,
  output logic [255:0]      beat,
  input  logic              taken
);

  localparam int ENTRIES = 6;
  localparam int ENTRY_BITS = 37;

  logic                              active;
  logic [1:0]                        group_camera;
  logic [7:0]                        next_row;
  logic                              read_pending;
  logic                              row_valid;
  logic [63:0]                       row;
  logic                              row_used;
  logic                              row_kept;
  logic [ENTRIES-1:0][ENTRY_BITS-1:0] entry;
  logic [2:0]                        count;
  logic                              full_wait;
  logic                              scan_done;
  logic                              final_ready;
  logic [ENTRY_BITS-1:0]             row_entry;
  logic [ENTRIES*ENTRY_BITS-1:0]     entry_bits;

  // rows 0 to 126 are read in slot 3, one at a time, while the packer has room for the row
  assign scan_done = next_row == 8'(TRACK_ROWS) && !read_pending && !row_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      obs_rd_en <= 4'd0;
    end else begin
      obs_rd_en <= '0;
      if (active && slot == 2'd2 && next_row < 8'(TRACK_ROWS) && !read_pending && !row_valid) begin
        obs_rd_en[group_camera] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    obs_rd_addr <= next_row[6:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      read_pending <= 1'b0;
      row_valid <= 1'b0;
    end else begin
      if (start) begin
        active <= 1'b1;
      end else if (taken && beat_valid && beat_last) begin
        active <= 1'b0;
      end
      read_pending <= |obs_rd_en;
      if (read_pending) begin
        row_valid <= 1'b1;
      end else if (row_used) begin
        row_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      group_camera <= camera;
      next_row <= 8'd0;
    end else if (|obs_rd_en) begin
      next_row <= next_row + 8'd1;
    end
  end

  // track row registered with the camera selection
  always_ff @(posedge clk) begin
    if (read_pending) begin
      row <= trk_rdata[group_camera];
    end
  end

  // a row that is live, matched and identified gives an entry; a seventh entry first sends the six before it
  assign row_entry = {row[ROW_PY +: 15] - 15'($signed(row[ROW_VY +: 9])),
                      row[ROW_PX +: 15] - 15'($signed(row[ROW_VX +: 9])),
                      row[ROW_LED +: 7]};
  assign row_used = row_valid && (!(row[ROW_LIVE] && row[ROW_MATCHED] && row[ROW_ID_VALID]) || count != 3'(ENTRIES));
  assign full_wait = row_valid && !row_used;

  assign row_kept = row_used && row[ROW_LIVE] && row[ROW_MATCHED] && row[ROW_ID_VALID];

  always_ff @(posedge clk) begin
    if (start || (taken && beat_valid)) begin
      count <= 3'd0;
    end else if (row_kept) begin
      count <= count + 3'd1;
    end
  end

  for (genvar k = 0; k < ENTRIES; k++) begin : gen_entry
    logic                  entry_clock;
    logic [ENTRY_BITS-1:0] kept;

    cta_clock_gate u_gate (
      .clk(clk),
      .en(row_kept && count == 3'(k)),
      .se(scan_en),
      .gclk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      kept <= row_entry;
    end

    assign entry[k] = kept;
  end

  // beats
  always_ff @(posedge clk) begin
    if (rst || start || (taken && beat_valid)) begin
      final_ready <= 1'b0;
    end else if (active && scan_done) begin
      final_ready <= 1'b1;
    end
  end

  assign beat_valid = active && (full_wait || final_ready);
  assign beat_last = final_ready;

  always_comb begin
    for (int k = 0; k < ENTRIES; k++) begin
      entry_bits[k * ENTRY_BITS +: ENTRY_BITS] = 3'(k) < count ? entry[k] : '0;
    end
  end

  assign beat = {8'd0, entry_bits, count, final_ready, frame, group_camera, BEAT_OBSERVATION};

endmodule
