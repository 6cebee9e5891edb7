// Single-port SRAM macro with registered read data and a request check.
module umbriel_sram #(
  parameter int WORDS = 512,
  parameter int BITS  = 64,
  parameter int PORTS = 1,
  localparam int ABITS = $clog2(WORDS)
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [PORTS-1:0]            req,
  input  logic [PORTS-1:0]            we,
  input  logic [PORTS-1:0][ABITS-1:0] addr,
  input  logic [PORTS-1:0][BITS-1:0]  wdata,
  output logic [BITS-1:0]             rdata,
  output logic                        rvalid
);

  // PORT SELECT
  logic             macro_enable;
  logic             macro_write;
  logic [ABITS-1:0] macro_addr;
  logic [BITS-1:0]  macro_din;
  logic [BITS-1:0]  macro_dout;

  always_comb begin
    macro_enable = 1'b0;
    macro_write  = 1'b0;
    macro_addr   = '0;
    macro_din    = '0;
    for (int port = 0; port < PORTS; port++) begin
      macro_enable = macro_enable | req[port];
      macro_write  = macro_write | (req[port] & we[port]);
      macro_addr   = macro_addr | ({ABITS{req[port]}} & addr[port]);
      macro_din    = macro_din | ({BITS{req[port]}} & wdata[port]);
    end
  end

  // MACRO
  generate
    if (WORDS == 512 && BITS == 64) begin : g_512x64
      RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
        .A_CLK(clk), .A_MEN(macro_enable), .A_WEN(macro_write), .A_REN(macro_enable & ~macro_write),
        .A_ADDR(macro_addr), .A_DIN(macro_din), .A_DLY(1'b1), .A_DOUT(macro_dout), .A_BM({BITS{1'b1}}),
        .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0), .A_BIST_REN(1'b0),
        .A_BIST_ADDR('0), .A_BIST_DIN('0), .A_BIST_BM('0));
    end else if (WORDS == 512 && BITS == 32) begin : g_512x32
      RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
        .A_CLK(clk), .A_MEN(macro_enable), .A_WEN(macro_write), .A_REN(macro_enable & ~macro_write),
        .A_ADDR(macro_addr), .A_DIN(macro_din), .A_DLY(1'b1), .A_DOUT(macro_dout), .A_BM({BITS{1'b1}}),
        .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0), .A_BIST_REN(1'b0),
        .A_BIST_ADDR('0), .A_BIST_DIN('0), .A_BIST_BM('0));
    end else if (WORDS == 256 && BITS == 64) begin : g_256x64
      RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
        .A_CLK(clk), .A_MEN(macro_enable), .A_WEN(macro_write), .A_REN(macro_enable & ~macro_write),
        .A_ADDR(macro_addr), .A_DIN(macro_din), .A_DLY(1'b1), .A_DOUT(macro_dout), .A_BM({BITS{1'b1}}),
        .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0), .A_BIST_REN(1'b0),
        .A_BIST_ADDR('0), .A_BIST_DIN('0), .A_BIST_BM('0));
    end else begin : g_64x64
      RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
        .A_CLK(clk), .A_MEN(macro_enable), .A_WEN(macro_write), .A_REN(macro_enable & ~macro_write),
        .A_ADDR(macro_addr), .A_DIN(macro_din), .A_DLY(1'b1), .A_DOUT(macro_dout), .A_BM({BITS{1'b1}}),
        .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0), .A_BIST_REN(1'b0),
        .A_BIST_ADDR('0), .A_BIST_DIN('0), .A_BIST_BM('0));
    end
  endgenerate

  // READ REGISTER
  // Read data is registered with no logic in front of it, because the macro's
  // clock-to-output leaves well under half a nanosecond at the slow corner.
  logic read_pending;

  always_ff @(posedge clk) begin
    rdata <= macro_dout;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      rvalid       <= 1'b0;
    end else begin
      read_pending <= macro_enable & ~macro_write;
      rvalid       <= read_pending;
    end
  end

  // REQUEST CHECK
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((req & (req - 1'b1)) == '0);
    end
  end

endmodule
