diff --git a/rtl/band/acc_bank.sv b/rtl/band/acc_bank.sv
index ee98b7a..0c201a6 100644
--- a/rtl/band/acc_bank.sv
+++ b/rtl/band/acc_bank.sv
@@ -1,4 +1,4 @@
-// Accumulator bank, 128 entries of {C_Q, C_I}, two write ports
+// Accumulator bank, 128 entries of {C_Q, C_I}, one write port and one read port
 module acc_bank (
   input  logic        clk,
   input  logic        write,
