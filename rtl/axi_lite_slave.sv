module axi_lite_slave (
  input  logic        aclk,
  input  logic        aresetn,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  input  logic        core_in_reset,
  output logic        axi_in_reset,
  output logic        req,
  output logic        req_write,
  output logic [11:2] req_addr,
  output logic [31:0] req_wdata,
  output logic [3:0]  req_wstrb,
  input  logic        ack,
  input  logic [31:0] ack_rdata,

  input  logic        irq_level,
  input  logic        bist_done,
  input  logic        bist_fail,
  output logic        irq,
  output logic        bist_done_pin,
  output logic        bist_fail_pin
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic        aw_full;
  logic [11:2] aw_addr;
  logic        w_full;
  logic        ar_full;
  logic [11:2] ar_addr;
  logic        write_cut;
  logic        read_cut;

  logic        aw_take;
  logic        w_take;
  logic        ar_take;
  logic        idle;
  logic        write_go;
  logic        read_go;
  logic        write_refused;
  logic        read_refused;
  logic        issue;
  logic        answer;
  logic        write_done;
  logic        read_done;
  logic        aw_full_next;
  logic        w_full_next;
  logic        ar_full_next;
  logic        req_next;
  logic        bvalid_next;
  logic        rvalid_next;
  logic        idle_next;

  // address channels
  assign aw_take = s_axi_awvalid & s_axi_awready;
  assign w_take = s_axi_wvalid & s_axi_wready;
  assign ar_take = s_axi_arvalid & s_axi_arready;

  // a complete write goes ahead of a waiting read. an access that a core
  // reset has cut is answered here without reaching the core.
  assign idle = ~req & ~s_axi_bvalid & ~s_axi_rvalid;
  assign write_go = idle & aw_full & w_full;
  assign read_go = idle & ~(aw_full & w_full) & ar_full;
  assign write_refused = write_go & (write_cut | core_in_reset);
  assign read_refused = read_go & (read_cut | core_in_reset);
  assign issue = ~ack & ((write_go & ~write_refused) | (read_go & ~read_refused));
  assign answer = req & (ack | core_in_reset);
  assign write_done = write_refused | (answer & req_write);
  assign read_done = read_refused | (answer & ~req_write);

  // next state
  assign aw_full_next = (aw_full & ~write_done) | aw_take;
  assign w_full_next = (w_full & ~write_done) | w_take;
  assign ar_full_next = (ar_full & ~read_done) | ar_take;
  assign req_next = issue | (req & ~answer);
  assign bvalid_next = write_done | (s_axi_bvalid & ~s_axi_bready);
  assign rvalid_next = read_done | (s_axi_rvalid & ~s_axi_rready);
  assign idle_next = ~req_next & ~bvalid_next & ~rvalid_next;

  // handshake state
  always_ff @(posedge aclk) begin
    if (!aresetn) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
      ar_full <= 1'b0;
      write_cut <= 1'b0;
      read_cut <= 1'b0;
      req <= 1'b0;
      req_write <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= OKAY;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= OKAY;
    end else begin
      aw_full <= aw_full_next;
      w_full <= w_full_next;
      ar_full <= ar_full_next;
      write_cut <= (write_cut | (core_in_reset & (aw_full | w_full))) & ~write_done;
      read_cut <= (read_cut | (core_in_reset & ar_full)) & ~read_done;
      req <= req_next;
      if (issue) begin
        req_write <= write_go;
      end
      s_axi_awready <= idle_next & ~aw_full_next & ~core_in_reset;
      s_axi_wready <= idle_next & ~w_full_next & ~core_in_reset;
      s_axi_arready <= idle_next & ~ar_full_next & ~core_in_reset;
      s_axi_bvalid <= bvalid_next;
      s_axi_rvalid <= rvalid_next;
      if (write_done) begin
        s_axi_bresp <= write_refused | core_in_reset ? SLVERR : OKAY;
      end
      if (read_done) begin
        s_axi_rresp <= read_refused | core_in_reset ? SLVERR : OKAY;
      end
    end
  end

  // request and answer words
  always_ff @(posedge aclk) begin
    if (aw_take) begin
      aw_addr <= s_axi_awaddr[11:2];
    end
    if (w_take) begin
      req_wdata <= s_axi_wdata;
      req_wstrb <= s_axi_wstrb;
    end
    if (ar_take) begin
      ar_addr <= s_axi_araddr[11:2];
    end
    if (read_done) begin
      s_axi_rdata <= read_refused | core_in_reset ? '0 : ack_rdata;
    end
  end

  assign req_addr = req_write ? aw_addr : ar_addr;

  // status pins
  always_ff @(posedge aclk) begin
    axi_in_reset <= ~aresetn;
    irq <= aresetn & irq_level;
    bist_done_pin <= bist_done;
    bist_fail_pin <= bist_fail;
  end

endmodule
