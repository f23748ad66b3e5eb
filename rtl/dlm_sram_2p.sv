// Two-port 32-bit memory, port A reads and port B writes, one clock.
module dlm_sram_2p #(
  parameter int DEPTH = 512
) (
  input  logic                     clk,
  input  logic                     read,
  input  logic [$clog2(DEPTH)-1:0] read_addr,
  output logic [31:0]              rdata,
  input  logic                     write,
  input  logic [$clog2(DEPTH)-1:0] write_addr,
  input  logic [31:0]              wdata
);

  localparam int AW = $clog2(DEPTH);

  // the macro has no collision handling
  always_ff @(posedge clk) begin
    if (read && write) begin
      assert (read_addr != write_addr)
        else $error("dlm_sram_2p: port A reads address %0d while port B writes it", read_addr);
    end
  end

  // DLY tied high on both ports as the datasheet requires; BIST inactive
  if (DEPTH == 512) begin : g_512
    RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
      .A_CLK(clk),
      .A_MEN(read),
      .A_WEN(1'b0),
      .A_REN(read),
      .A_ADDR(read_addr),
      .A_DIN(32'd0),
      .A_DLY(1'b1),
      .A_DOUT(rdata),
      .A_BM({32{1'b1}}),
      .A_BIST_CLK(1'b0),
      .A_BIST_EN(1'b0),
      .A_BIST_MEN(1'b0),
      .A_BIST_WEN(1'b0),
      .A_BIST_REN(1'b0),
      .A_BIST_ADDR({AW{1'b0}}),
      .A_BIST_DIN(32'd0),
      .A_BIST_BM(32'd0),
      .B_CLK(clk),
      .B_MEN(write),
      .B_WEN(write),
      .B_REN(1'b0),
      .B_ADDR(write_addr),
      .B_DIN(wdata),
      .B_DLY(1'b1),
      .B_DOUT(),
      .B_BM({32{1'b1}}),
      .B_BIST_CLK(1'b0),
      .B_BIST_EN(1'b0),
      .B_BIST_MEN(1'b0),
      .B_BIST_WEN(1'b0),
      .B_BIST_REN(1'b0),
      .B_BIST_ADDR({AW{1'b0}}),
      .B_BIST_DIN(32'd0),
      .B_BIST_BM(32'd0)
    );
  end else begin : g_256
    RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
      .A_CLK(clk),
      .A_MEN(read),
      .A_WEN(1'b0),
      .A_REN(read),
      .A_ADDR(read_addr),
      .A_DIN(32'd0),
      .A_DLY(1'b1),
      .A_DOUT(rdata),
      .A_BM({32{1'b1}}),
      .A_BIST_CLK(1'b0),
      .A_BIST_EN(1'b0),
      .A_BIST_MEN(1'b0),
      .A_BIST_WEN(1'b0),
      .A_BIST_REN(1'b0),
      .A_BIST_ADDR({AW{1'b0}}),
      .A_BIST_DIN(32'd0),
      .A_BIST_BM(32'd0),
      .B_CLK(clk),
      .B_MEN(write),
      .B_WEN(write),
      .B_REN(1'b0),
      .B_ADDR(write_addr),
      .B_DIN(wdata),
      .B_DLY(1'b1),
      .B_DOUT(),
      .B_BM({32{1'b1}}),
      .B_BIST_CLK(1'b0),
      .B_BIST_EN(1'b0),
      .B_BIST_MEN(1'b0),
      .B_BIST_WEN(1'b0),
      .B_BIST_REN(1'b0),
      .B_BIST_ADDR({AW{1'b0}}),
      .B_BIST_DIN(32'd0),
      .B_BIST_BM(32'd0)
    );
  end

endmodule
