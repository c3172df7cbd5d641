--- a/rtl/crb_top_regs.sv
+++ b/rtl/crb_top_regs.sv
@@ -54,7 +54,9 @@
   input  logic [63:0] response_rdata
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h43524201;
+  // Bits [7:0] are the layout revision: 0x01 for releases 1.0 to 1.2, 0x02 for the
+  // first metal revision (release 1.3).
+  localparam logic [31:0] BLOCK_ID = 32'h43524202;
   localparam logic [1:0]  OKAY = 2'b00;
   localparam logic [1:0]  SLVERR = 2'b10;
 
@@ -82,6 +84,7 @@
   logic        write_bist;
   logic        write_core;
   logic        write_ok;
+  logic        write_unmapped;
   logic        read_idle;
   logic        read_registers;
   logic        read_coefficient;
@@ -89,6 +92,7 @@
   logic        read_bist;
   logic        read_core;
   logic        read_ok;
+  logic        read_unmapped;
   logic        slot_free;
   logic        waiting;
   logic        complete;
@@ -102,6 +106,9 @@
   assign write_index = s_axi_awaddr[4:2];
   assign write_bist = write_registers && (write_index == INDEX_BIST_CTRL || write_index == INDEX_BIST_FAIL);
   assign write_core = (write_coefficient && s_axi_awaddr[2]) || (write_registers && write_index == INDEX_BIST_CTRL && s_axi_wdata[0]);
+  // An address that holds no register (0x0020 to 0x3FFF, 0x8000 to 0xFFFF) is
+  // accepted and answered with SLVERR, and the write changes nothing.
+  assign write_unmapped = !write_registers && !write_coefficient;
 
   // READ DECODE
   assign read_idle = !read_accept && !read_wait && !s_axi_rvalid;
@@ -110,6 +117,8 @@
   assign read_index = s_axi_araddr[4:2];
   assign read_bist = read_registers && (read_index == INDEX_BIST_CTRL || read_index == INDEX_BIST_FAIL);
   assign read_core = read_coefficient && !s_axi_araddr[2];
+  // An unmapped read returns 0 with SLVERR.
+  assign read_unmapped = !read_registers && !read_coefficient;
 
   // ACCEPTANCE
   // Ready is registered, because the 7.8 ns input and output budgets leave no
@@ -205,7 +214,7 @@
       if (write_accept) begin
         write_wait <= write_core;
         s_axi_bvalid <= !write_core;
-        s_axi_bresp <= OKAY;
+        s_axi_bresp <= write_unmapped ? SLVERR : OKAY;
       end else if (write_wait && complete) begin
         write_wait <= 1'b0;
         s_axi_bvalid <= 1'b1;
@@ -274,7 +283,7 @@
       if (read_accept) begin
         read_wait <= read_core;
         s_axi_rvalid <= !read_core;
-        s_axi_rresp <= OKAY;
+        s_axi_rresp <= read_unmapped ? SLVERR : OKAY;
         s_axi_rdata <= read_core ? '0 : read_value;
       end else if (read_wait && complete) begin
         read_wait <= 1'b0;
