// Sample ring of one detector lane with its fixed-priority access arbiter.
module umbriel_ring (
  input  logic        clk,
  input  logic        rst_n,

  // ROUND ASSEMBLER
  input  logic        wr_valid,
  input  logic [8:0]  wr_addr,
  input  logic [63:0] wr_data,

  // DETECTOR LANE
  input  logic        det_req,
  input  logic [8:0]  det_addr,
  output logic        det_gnt,
  output logic        det_rvalid,
  output logic [63:0] det_rdata,

  // SAMPLE FETCH
  input  logic        syn_req,
  input  logic [8:0]  syn_addr,
  output logic        syn_gnt,
  output logic        syn_rvalid,
  output logic [63:0] syn_rdata
);

  // ARBITER
  // Writes never wait, because the round assembler has no back-pressure
  // toward the lane FIFOs once a round is paired.
  logic [2:0]       grant;
  logic [2:0][8:0]  port_addr;
  logic [2:0][63:0] port_wdata;
  logic [2:0]       port_we;

  assign grant[0] = wr_valid;
  assign grant[1] = det_req & ~wr_valid;
  assign grant[2] = syn_req & ~wr_valid & ~det_req;

  assign det_gnt = grant[1];
  assign syn_gnt = grant[2];

  assign port_addr  = {syn_addr, det_addr, wr_addr};
  assign port_wdata = {64'd0, 64'd0, wr_data};
  assign port_we    = 3'b001;

  // MEMORY
  logic [63:0] rdata;
  logic        rvalid;

  umbriel_sram #(.WORDS(512), .BITS(64), .PORTS(3)) u_sram (
    .clk   (clk),
    .rst_n (rst_n),
    .req   (grant),
    .we    (port_we),
    .addr  (port_addr),
    .wdata (port_wdata),
    .rdata (rdata),
    .rvalid(rvalid)
  );

  // READ RETURN
  logic [1:0] reader_stage1;
  logic [1:0] reader_stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reader_stage1 <= 2'b00;
      reader_stage2 <= 2'b00;
    end else begin
      reader_stage1 <= grant[2:1];
      reader_stage2 <= reader_stage1;
    end
  end

  assign det_rvalid = reader_stage2[0];
  assign syn_rvalid = reader_stage2[1];
  assign det_rdata  = rdata;
  assign syn_rdata  = rdata;

endmodule
