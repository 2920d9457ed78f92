--- a/rtl/mf_pkg.sv
+++ b/rtl/mf_pkg.sv
@@ -25,8 +25,8 @@
   localparam int MIN_LEN_MAX = 2 * TILE_BYTES;
 
   // the version fields are driven by tie pairs in mf_revision
-  localparam logic [7:0] ID_VERSION = 8'h01;
-  localparam logic [3:0] IDCODE_VERSION = 4'h0;
+  localparam logic [7:0] ID_VERSION = 8'h02;
+  localparam logic [3:0] IDCODE_VERSION = 4'h1;
   localparam logic [31:0] ID_VALUE = {16'h4D46, ID_VERSION, 8'(TILE_BYTES)};
   localparam logic [31:0] IDCODE_VALUE = {IDCODE_VERSION, 28'h4D4_6001};
 
