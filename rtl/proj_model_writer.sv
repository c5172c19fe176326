module proj_model_writer
  import maputo_cta_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic [1:0]  slot,
  input  logic        init_busy,
  input  logic [6:0]  init_addr,
  input  logic        read_req,
  input  logic [6:0]  read_addr,
  input  logic        cfg_valid,
  input  logic [6:0]  cfg_led,
  input  logic [35:0] cfg_geom,
  output logic        cfg_ready,
  input  logic        ref_valid,
  input  logic [6:0]  ref_led,
  input  logic [1:0]  ref_camera,
  input  logic [6:0]  ref_row,
  output logic        ref_ready,
  output logic        m_ce,
  output logic        m_we,
  output logic [6:0]  m_addr,
  output logic [63:0] m_wdata,
  input  logic [63:0] m_rdata
);

  localparam logic [63:0] INIT_WORD = {{CAMERAS{7'(NO_REF)}}, 36'd0};

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    UPDATE
  } state_t;

  state_t      state;
  logic        take_cfg;
  logic        take_ref;
  logic        update_geom;
  logic [6:0]  update_led;
  logic [35:0] update_data;
  logic        issue_read;
  logic        issue_write;

  // every lane runs this writer in step, so the and of the lanes' ready equals each one
  assign cfg_ready = state == IDLE && !init_busy;
  assign ref_ready = cfg_ready && !cfg_valid;
  assign take_cfg = cfg_valid && cfg_ready;
  assign take_ref = ref_valid && ref_ready;

  // the writer owns slot 0, which no lane uses for its pose reads
  assign issue_read = state == WAIT && slot == 2'd3;
  assign issue_write = state == UPDATE && slot == 2'd3;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (take_cfg || take_ref) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (issue_read) begin
            state <= UPDATE;
          end
        end
        default: begin
          if (issue_write) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // pending update
  always_ff @(posedge clk) begin
    if (take_cfg) begin
      update_geom <= 1'b1;
      update_led <= cfg_led;
      update_data <= cfg_geom;
    end else if (take_ref) begin
      update_geom <= 1'b0;
      update_led <= ref_led;
      update_data <= {27'd0, ref_camera, ref_row};
    end
  end

  // macro port
  always_ff @(posedge clk) begin
    if (rst) begin
      m_ce <= 1'b0;
      m_we <= 1'b0;
    end else begin
      m_ce <= init_busy || read_req || issue_read || issue_write;
      m_we <= init_busy || (!read_req && issue_write);
    end
  end

  always_ff @(posedge clk) begin
    if (init_busy) begin
      m_addr <= init_addr;
    end else if (read_req) begin
      m_addr <= read_addr;
    end else begin
      m_addr <= update_led;
    end
  end

  // read, merge and write back through the write-data register
  always_ff @(posedge clk) begin
    if (init_busy) begin
      m_wdata <= INIT_WORD;
    end else if (state == UPDATE && slot == 2'd1) begin
      m_wdata <= m_rdata;
    end else if (state == UPDATE && slot == 2'd2) begin
      if (update_geom) begin
        m_wdata[35:0] <= update_data;
      end else begin
        for (int c = 0; c < CAMERAS; c++) begin
          if (update_data[8:7] == 2'(c)) begin
            m_wdata[MODEL_REF + 7 * c +: 7] <= update_data[6:0];
          end
        end
      end
    end
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || $isunknown({read_req, issue_read, issue_write})) !(read_req && (issue_read || issue_write)));

endmodule
