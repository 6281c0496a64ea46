--- a/rtl/csw_ring.sv
+++ b/rtl/csw_ring.sv
@@ -32,8 +32,8 @@
   output logic [7:0][CLASSES-1:0][3:0]  weight
 );
 
-  // Stepping field of ID: bits 1-0 give the stepping (3, D)
-  localparam logic [3:0]  STEPPING        = 4'h3;
+  // Stepping field of ID: bits 1-0 give the function (3, D's) and bit 3 the gated SRAM clocks of E
+  localparam logic [3:0]  STEPPING        = 4'hB;
   localparam logic [31:0] ID_VALUE        = 32'h4353_0100 + 32'(16 * CLASSES) + 32'(STEPPING);
   localparam logic [8:0]  THRESHOLD_RESET = 9'd32;
   localparam logic [3:0]  WEIGHT_RESET    = 4'd1;
