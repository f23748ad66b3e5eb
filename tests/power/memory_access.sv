// Counts the enable states of each memory port on its clock's rising edges within a time window.
`timescale 1ns/1ps
module dlm_memory_access (
  input logic clk,
  input logic men,
  input logic wen,
  input logic ren
);

  real             from_ns;
  real             to_ns;
  longint unsigned states [8];  // index {men, wen, ren}

  initial begin
    if (!$value$plusargs("access_from_ns=%f", from_ns)) from_ns = 0.0;
    if (!$value$plusargs("access_to_ns=%f", to_ns)) to_ns = 1.0e15;
    for (int s = 0; s < 8; s++) begin
      states[s] = 0;
    end
  end

  // The enables come from registers on the same edge, so the values read
  // here are the ones that the memory samples.
  always @(posedge clk) begin
    if ($realtime > from_ns && $realtime <= to_ns) begin
      states[{men, wen, ren}] += 1;
    end
  end

  final begin
    $display("ACCESS %m %.3f %.3f %0d %0d %0d %0d %0d %0d %0d %0d", from_ns, $realtime < to_ns ? $realtime : to_ns,
             states[0], states[1], states[2], states[3], states[4], states[5], states[6], states[7]);
  end

endmodule

bind RM_IHPSG13_1P_512x64_c2_bm_bist dlm_memory_access u_access_a (
  .clk(A_CLK),
  .men(A_MEN),
  .wen(A_WEN),
  .ren(A_REN)
);

bind RM_IHPSG13_2P_512x32_c2_bm_bist dlm_memory_access u_access_a (
  .clk(A_CLK),
  .men(A_MEN),
  .wen(A_WEN),
  .ren(A_REN)
);

bind RM_IHPSG13_2P_512x32_c2_bm_bist dlm_memory_access u_access_b (
  .clk(B_CLK),
  .men(B_MEN),
  .wen(B_WEN),
  .ren(B_REN)
);

bind RM_IHPSG13_2P_256x32_c2_bm_bist dlm_memory_access u_access_a (
  .clk(A_CLK),
  .men(A_MEN),
  .wen(A_WEN),
  .ren(A_REN)
);

bind RM_IHPSG13_2P_256x32_c2_bm_bist dlm_memory_access u_access_b (
  .clk(B_CLK),
  .men(B_MEN),
  .wen(B_WEN),
  .ren(B_REN)
);
