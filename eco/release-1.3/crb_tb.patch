--- a/tb/crb_tb_pkg.sv
+++ b/tb/crb_tb_pkg.sv
@@ -12,7 +12,7 @@
   localparam int MAX_WORDS = MAX_EVENTS * (PAIRS + 1);
   localparam int COEF_ACCESS_CFG_CYCLES = 24;
 
-  localparam logic [31:0] ID_VALUE = 32'h43524201;
+  localparam logic [31:0] ID_VALUE = 32'h43524202;
   localparam logic [31:0] CTRL_RESET = 32'h000000F0;
   localparam logic [31:0] WINDOW_RESET = 32'h043F0000;
   localparam logic [31:0] CTRL_FIELDS = 32'h000000F3;
@@ -36,12 +36,14 @@
   longint cycle = 0;
   int unsigned error_count = 0;
   string first_error = "";
+  string error_messages [$];
   int unsigned note_count = 0;
 
   function automatic void fail(string message);
     error_count++;
     if (error_count == 1)
       first_error = message;
+    error_messages.push_back(message);
     if (error_count <= 30)
       $display("ERROR at cycle %0d: %s", cycle, message);
   endfunction
--- a/tb/crb_axi_master.sv
+++ b/tb/crb_axi_master.sv
@@ -34,9 +34,12 @@
 
   // HANDSHAKE RECORD
   // Cycles are core cycles; an accept or response cycle is the first core cycle
-  // after the clk_cfg edge that completed the handshake.
+  // after the clk_cfg edge that completed the handshake, a present cycle the
+  // one after the first edge that saw the request.
+  longint write_present_cycle = 0;
   longint write_accept_cycle = 0;
   longint write_response_cycle = 0;
+  longint read_present_cycle = 0;
   longint read_accept_cycle = 0;
   longint read_response_cycle = 0;
   int writes_open = 0;
@@ -177,6 +180,8 @@
         response = ABORTED;
         return;
       end
+      if (waited == 0)
+        write_present_cycle = cycle + 1;
       if (awvalid && awready)
         address_done = 1'b1;
       if (wvalid && wready)
@@ -261,6 +266,8 @@
         response = ABORTED;
         return;
       end
+      if (waited == 0)
+        read_present_cycle = cycle + 1;
       if (arready) begin
         reads_open++;
         read_accept_cycle = cycle + 1;
--- a/tb/crb_tb.sv
+++ b/tb/crb_tb.sv
@@ -394,6 +394,30 @@
       fail($sformatf("%s reads 0x%08h, expected 0x%08h", what, data & fields, expected & fields));
   endtask
 
+  // An address that holds no register answers SLVERR, reads 0 and writes
+  // nothing.
+  int unmapped_reads = 0;
+  int unmapped_writes = 0;
+
+  task automatic unmapped_read(logic [15:0] address, string what);
+    logic [31:0] data;
+    int response;
+    u_axi.read(address, data, response);
+    unmapped_reads++;
+    if (response != SLVERR || data != 32'd0)
+      fail($sformatf("%s: read of unmapped 0x%04h: response %0d, data 0x%08h, expected SLVERR and 0", what, address,
+                     response, data));
+  endtask
+
+  task automatic unmapped_write(logic [15:0] address, logic [31:0] data, string what);
+    int response;
+    u_axi.write(address, data, response);
+    unmapped_writes++;
+    if (response != SLVERR)
+      fail($sformatf("%s: write of 0x%08h to unmapped 0x%04h: response %0d, expected SLVERR", what, data, address,
+                     response));
+  endtask
+
   task automatic coef_write(int column, logic [63:0] word);
     reg_write(ADDR_COEF + 16'(8 * column), word[31:0]);
     reg_write(ADDR_COEF + 16'(8 * column + 4), word[63:32]);
@@ -1043,13 +1067,13 @@
     logic [31:0] data;
     reg_check(16'h0003, ID_VALUE, 32'hFFFFFFFF, "ID through an unaligned address");
     reg_check(16'h0006, CTRL_RESET, 32'hFFFFFFFF, "CTRL through an unaligned address");
-    reg_check(16'h0020, 32'd0, 32'hFFFFFFFF, "unmapped 0x0020");
-    reg_check(16'h3FFC, 32'd0, 32'hFFFFFFFF, "unmapped 0x3FFC");
-    reg_check(16'h8000, 32'd0, 32'hFFFFFFFF, "unmapped 0x8000");
-    reg_check(16'hFFFC, 32'd0, 32'hFFFFFFFF, "unmapped 0xFFFC");
-    reg_write(16'h0020, 32'hFFFFFFFF);
-    reg_write(16'h8004, 32'hFFFFFFFF);
-    reg_check(16'h0020, 32'd0, 32'hFFFFFFFF, "unmapped 0x0020 after a write");
+    unmapped_read(16'h0020, "address checks");
+    unmapped_read(16'h3FFC, "address checks");
+    unmapped_read(16'h8000, "address checks");
+    unmapped_read(16'hFFFC, "address checks");
+    unmapped_write(16'h0020, 32'hFFFFFFFF, "address checks");
+    unmapped_write(16'h8004, 32'hFFFFFFFF, "address checks");
+    unmapped_read(16'h0020, "address checks after a write");
     reg_write(ADDR_ID, 32'h0);
     reg_write(ADDR_BIST_FAIL, 32'hFFFFFFFF);
     reg_write(ADDR_ROW, 32'hFFFFFFFF);
@@ -2004,6 +2028,668 @@
     bist_running = 1'b0;
   endtask
 
+  // UNMAPPED RUN
+  localparam logic [15:0] UNMAPPED_BOUNDS [4] = '{16'h0020, 16'h3FFC, 16'h8000, 16'hFFFC};
+
+  int read_accept_delay = -1;
+  int write_accept_delay = -1;
+  logic [31:0] register_snapshot [8];
+  string register_names [8] = '{"ID", "CTRL", "WINDOW", "DITHER", "STATUS", "BIST_CTRL", "BIST_FAIL", "ROW"};
+
+  function automatic logic [15:0] random_unmapped();
+    if ($urandom % 2 == 0)
+      return 16'h0020 + 16'($urandom % 32'h3FE0);
+    return {1'b1, 15'($urandom)};
+  endfunction
+
+  // An unmapped address that agrees with a register or coefficient address
+  // in its low bits, so that a decoder short of address bits would hit it.
+  function automatic logic [15:0] alias_of(logic [15:0] address);
+    if (address[15:14] == 2'b01)
+      return {1'b1, 1'($urandom), address[13:0]};
+    if ($urandom % 2 == 0)
+      return {2'b00, 9'($urandom % 511 + 1), address[4:0]};
+    return {1'b1, 10'($urandom), address[4:0]};
+  endfunction
+
+  // Image 0 moves a coefficient address to 0x8000 up, image 1 to 0xC000 up.
+  function automatic logic [15:0] coef_image(logic [15:0] address, int image);
+    return {1'b1, image == 1, address[13:0]};
+  endfunction
+
+  function automatic bit in_core_reset(longint at_cycle);
+    return core_reset_from.size() > 0 && at_cycle >= core_reset_from[$] && at_cycle <= core_reset_to[$];
+  endfunction
+
+  task automatic take_snapshot();
+    for (int r = 0; r < 8; r++)
+      reg_read(16'(4 * r), register_snapshot[r]);
+  endtask
+
+  task automatic compare_snapshot(string what);
+    logic [31:0] data;
+    for (int r = 0; r < 8; r++) begin
+      reg_read(16'(4 * r), data);
+      if (data != register_snapshot[r])
+        fail($sformatf("%s: %s reads 0x%08h, 0x%08h before", what, register_names[r], data, register_snapshot[r]));
+    end
+  endtask
+
+  task automatic unmapped_during_bist();
+    logic [31:0] data;
+    int response;
+    int column;
+    longint started;
+
+    reg_write(ADDR_CTRL, 32'h00000000);
+    reg_write(ADDR_BIST_CTRL, 32'h1);
+    started = u_axi.write_accept_cycle;
+    bist_running = 1'b1;
+    while (cycle < started + 1800) begin
+      column = int'($urandom % COLUMNS);
+      fork
+        unmapped_read(random_unmapped(), "during BIST");
+        unmapped_write(random_unmapped(), $urandom, "during BIST");
+      join
+      fork
+        begin
+          u_axi.read(coef_low(column), data, response);
+          if (response != SLVERR)
+            fail($sformatf("coefficient read during BIST: response %0d", response));
+        end
+        unmapped_write(alias_of(coef_high(column)), $urandom, "during BIST");
+      join
+      fork
+        begin
+          u_axi.write(coef_high(column), $urandom, response);
+          if (response != SLVERR)
+            fail($sformatf("coefficient write during BIST: response %0d", response));
+        end
+        unmapped_read(alias_of(coef_low(column)), "during BIST");
+      join
+      reg_read(ADDR_BIST_CTRL, data);
+      if (data[2:0] != 3'b010)
+        fail($sformatf("BIST_CTRL 0x%08h during BIST with unmapped accesses, expected busy", data));
+    end
+    bist_until_done(started, 2560, "BIST with unmapped accesses");
+    bist_running = 1'b0;
+
+    for (int c = 0; c < COLUMNS; c++) begin
+      coef[c] = 64'd0;
+      coef_before[c] = 64'd0;
+      lms_event[c] = -1;
+    end
+    for (int i = 0; i < 16; i++) begin
+      column = int'($urandom % COLUMNS);
+      coef_check(column, 64'd0, "column after BIST with unmapped accesses");
+    end
+  endtask
+
+  task automatic unmapped_idle();
+    int column;
+    int other;
+    logic [15:0] address;
+    logic [31:0] value;
+    logic [31:0] data;
+    logic [31:0] staged;
+    logic [31:0] high;
+
+    // STICKY STATUS BITS
+    reg_write(ADDR_CTRL, 32'h000000F1);
+    clear_status();
+    wait_until(cycle + 2, "row_sync");
+    row_request_first = 1'b1;
+    row_request_answers = 1'b1;
+    row_request_drop = 4'b1010;
+    row_busy = 1'b1;
+    wait (!row_busy);
+    wait_cycles(100);
+    directed_row(1'b0, 1'b0);
+    drain(400);
+
+    // REGISTERS AWAY FROM THEIR RESET VALUES
+    reg_write(ADDR_CTRL, 32'h000000A2);
+    reg_write(ADDR_WINDOW, {5'd0, 11'd700 + 11'($urandom % 300), 5'd0, 11'd1 + 11'($urandom % 300)});
+    reg_write(ADDR_DITHER, 32'd1 + 32'($urandom % 255));
+    take_snapshot();
+    if (register_snapshot[0] != ID_VALUE)
+      fail($sformatf("ID reads 0x%08h, expected 0x%08h", register_snapshot[0], ID_VALUE));
+    if (register_snapshot[4] != status || status != 32'h000000A1)
+      fail($sformatf("STATUS 0x%08h before the unmapped writes, model 0x%08h, expected 0x000000A1",
+                     register_snapshot[4], status));
+    if (register_snapshot[5] != 32'h00000004 || register_snapshot[6] != 32'd0)
+      fail($sformatf("BIST_CTRL 0x%08h and BIST_FAIL 0x%08h before the unmapped writes", register_snapshot[5],
+                     register_snapshot[6]));
+    check_all_registers("before the unmapped writes");
+    check_row_register("before the unmapped writes");
+
+    // BOUNDS OF BOTH RANGES
+    // The first two accesses also give the slave's accept delay in idle.
+    foreach (UNMAPPED_BOUNDS[i]) begin
+      unmapped_read(UNMAPPED_BOUNDS[i], "bound");
+      unmapped_write(UNMAPPED_BOUNDS[i], $urandom, "bound");
+      if (i == 0) begin
+        read_accept_delay = int'(u_axi.read_accept_cycle - u_axi.read_present_cycle);
+        write_accept_delay = int'(u_axi.write_accept_cycle - u_axi.write_present_cycle);
+      end
+      unmapped_read(UNMAPPED_BOUNDS[i] | 16'h0003, "bound");
+      unmapped_write(UNMAPPED_BOUNDS[i] | 16'h0003, $urandom, "bound");
+    end
+    compare_snapshot("after unmapped writes at the bounds");
+
+    // MAPPED NEIGHBOURS OF THE BOUNDS
+    reg_check(16'h001F, {10'd0, cal_count, 5'd0, row_number}, 32'hFFFFFFFF, "ROW through 0x001F");
+    reg_check(16'h4000, coef[0][31:0], 32'hFFFFFFFF, "COEF_LO[0] at 0x4000");
+    reg_check(16'h7FFC, coef[0][63:32], 32'hFFFFFFFF, "hold register through COEF_HI[2047] at 0x7FFC");
+    reg_check(16'h7FFF, coef[0][63:32], 32'hFFFFFFFF, "hold register through 0x7FFF");
+    coef_check(COLUMNS - 1, coef[COLUMNS - 1], "column 2047 at the top of the coefficient window");
+
+    // ALIASES OF THE REGISTERS
+    for (int r = 0; r < 8; r++) begin
+      address = alias_of(16'(4 * r) | 16'($urandom % 4));
+      value = (r == 4) ? 32'hFFFFFFFF : (r == 5) ? 32'h00000001 : ~register_snapshot[r];
+      unmapped_read(address, "alias of a register");
+      unmapped_write(address, value, "alias of a register");
+    end
+    compare_snapshot("after unmapped writes at the aliases of the registers");
+
+    // ONE ADDRESS BIT MORE
+    // Every register address with one more address bit set, from bit 5 to
+    // bit 15. Bit 14 alone leads into the coefficient window, so it is set
+    // together with bit 15.
+    for (int b = 5; b < 16; b++) begin
+      for (int r = 0; r < 8; r++) begin
+        address = (b == 14) ? 16'hC000 | 16'(4 * r) : 16'(4 * r) | (16'd1 << b);
+        value = (r == 4) ? 32'hFFFFFFFF : (r == 5) ? 32'h00000001 : ~register_snapshot[r];
+        unmapped_read(address, "register address with one more bit");
+        unmapped_write(address, value, "register address with one more bit");
+      end
+    end
+    compare_snapshot("after unmapped writes at register addresses with one more bit");
+
+    // RANDOM ADDRESSES
+    for (int i = 0; i < 48; i++) begin
+      address = random_unmapped();
+      unmapped_read(address, "random address");
+      unmapped_write(address, $urandom, "random address");
+    end
+    compare_snapshot("after unmapped writes at random addresses");
+
+    // IMAGES OF THE COEFFICIENT WINDOW
+    for (int image = 0; image < 2; image++) begin
+      column = int'($urandom % COLUMNS);
+      other = (column + 1 + int'($urandom % (COLUMNS - 1))) % COLUMNS;
+      reg_read(coef_low(column), data);
+      unmapped_read(coef_image(coef_low(other), image), "image of a low word");
+      unmapped_read(coef_image(coef_high(other), image), "image of a high word");
+      reg_check(coef_high(other), coef[column][63:32], 32'hFFFFFFFF,
+                "hold register after unmapped reads at images of coefficient addresses");
+      staged = $urandom;
+      reg_write(coef_low(column), staged);
+      unmapped_write(coef_image(coef_low(column), image), ~staged, "image of a low word");
+      unmapped_write(coef_image(coef_high(other), image), $urandom, "image of a high word");
+      high = $urandom;
+      reg_write(coef_high(column), high);
+      coef[column] = {high, staged};
+      coef_before[column] = coef[column];
+      lms_event[column] = -1;
+      coef_check(column, coef[column], "column written around unmapped writes at images of its addresses");
+      coef_check(other, coef[other], "column after an unmapped write at an image of its address");
+    end
+    compare_snapshot("after the images of the coefficient window");
+  endtask
+
+  // Read and write by kind:
+  // 0 unmapped, unmapped
+  // 1 unmapped, DITHER
+  // 2 CTRL, unmapped
+  // 3 unmapped, coefficient high word
+  // 4 coefficient low word, unmapped
+  // 5 ID, unmapped
+  // 6 unmapped, ID
+  task automatic unmapped_pair(int kind, string what);
+    logic [31:0] data;
+    logic [31:0] value;
+    logic [31:0] staged;
+    int read_response;
+    int write_response;
+    int column;
+
+    column = int'($urandom % COLUMNS);
+    value = $urandom;
+    staged = $urandom;
+    if (kind == 3)
+      reg_write(coef_low(column), staged);
+    read_response = SLVERR;
+    write_response = SLVERR;
+    fork
+      case (kind)
+        1: unmapped_read(alias_of(ADDR_DITHER), what);
+        2: u_axi.read(ADDR_CTRL, data, read_response);
+        4: u_axi.read(coef_low(column), data, read_response);
+        5: u_axi.read(ADDR_ID, data, read_response);
+        6: unmapped_read(alias_of(ADDR_ID), what);
+        default: unmapped_read(random_unmapped(), what);
+      endcase
+      case (kind)
+        1: u_axi.write(ADDR_DITHER, value, write_response);
+        2: unmapped_write(alias_of(ADDR_CTRL), ~ctrl, what);
+        3: u_axi.write(coef_high(column), value, write_response);
+        4: unmapped_write(alias_of(coef_high(column)), value, what);
+        6: u_axi.write(ADDR_ID, value, write_response);
+        default: unmapped_write(random_unmapped(), value, what);
+      endcase
+    join
+    if (u_axi.read_accept_cycle != u_axi.write_accept_cycle)
+      fail($sformatf("%s, kind %0d: read accepted in cycle %0d, write in cycle %0d", what, kind,
+                     u_axi.read_accept_cycle, u_axi.write_accept_cycle));
+
+    case (kind)
+      1: begin
+        if (write_response != OKAY)
+          fail($sformatf("%s: DITHER write beside an unmapped read: response %0d", what, write_response));
+        model_write(ADDR_DITHER, value);
+        reg_check(ADDR_DITHER, dither, 32'hFFFFFFFF, {what, ": DITHER written beside an unmapped read"});
+      end
+      2: begin
+        if (read_response != OKAY || data != ctrl)
+          fail($sformatf("%s: CTRL read beside an unmapped write: response %0d, 0x%08h, expected 0x%08h", what,
+                         read_response, data, ctrl));
+        reg_check(ADDR_CTRL, ctrl, 32'hFFFFFFFF, {what, ": CTRL after an unmapped write at its alias"});
+      end
+      3: begin
+        if (write_response != OKAY)
+          fail($sformatf("%s: coefficient write beside an unmapped read: response %0d", what, write_response));
+        coef[column] = {value, staged};
+        coef_before[column] = coef[column];
+        lms_event[column] = -1;
+        coef_check(column, coef[column], {what, ": column written beside an unmapped read"});
+      end
+      4: begin
+        if (read_response != OKAY || data != coef[column][31:0])
+          fail($sformatf("%s: coefficient read beside an unmapped write: response %0d, 0x%08h, expected 0x%08h",
+                         what, read_response, data, coef[column][31:0]));
+        coef_check(column, coef[column], {what, ": column after an unmapped write at its alias"});
+      end
+      5: begin
+        if (read_response != OKAY || data != ID_VALUE)
+          fail($sformatf("%s: ID read beside an unmapped write: response %0d, 0x%08h", what, read_response, data));
+      end
+      6: begin
+        if (write_response != OKAY)
+          fail($sformatf("%s: ID write beside an unmapped read: response %0d, expected OKAY", what, write_response));
+        reg_check(ADDR_ID, ID_VALUE, 32'hFFFFFFFF, {what, ": ID after a write"});
+      end
+      default: ;
+    endcase
+  endtask
+
+  // Unmapped accesses on one channel while a coefficient access of the other
+  // is in the core domain. In a row the column is one whose pair has been
+  // read already, so the line keeps the word that the model gave it.
+  task automatic unmapped_beside_coefficient(bit in_row, string what);
+    logic [31:0] data;
+    logic [31:0] staged;
+    logic [31:0] high;
+    int response;
+    int column;
+    int overlapped;
+    bit open;
+    longint accepts [$];
+    longint responses [$];
+
+    if (in_row) begin
+      reg_write(ADDR_CTRL, 32'h000000F1);
+      reg_write(ADDR_WINDOW, WINDOW_RESET);
+      wait_until(cycle + 2, "row_sync");
+      directed_row(1'b0, 1'b0);
+      if (last_reads != 4'hF)
+        fail($sformatf("%s: row read by %b", what, last_reads));
+      wait_cycles(100);
+    end
+    column = 512 * int'($urandom % 4) + int'($urandom % 16);
+
+    // COEFFICIENT READ
+    open = 1'b1;
+    fork
+      begin
+        u_axi.read(coef_low(column), data, response);
+        open = 1'b0;
+      end
+      begin
+        @(u_axi.read_accepted);
+        while (open) begin
+          unmapped_write(random_unmapped(), $urandom, what);
+          accepts.push_back(u_axi.write_accept_cycle);
+          responses.push_back(u_axi.write_response_cycle);
+        end
+      end
+    join
+    if (response != OKAY || data != coef[column][31:0])
+      fail($sformatf("%s: coefficient read beside unmapped writes: response %0d, 0x%08h, expected 0x%08h", what,
+                     response, data, coef[column][31:0]));
+    overlapped = 0;
+    foreach (accepts[i])
+      if (accepts[i] > u_axi.read_accept_cycle && responses[i] < u_axi.read_response_cycle)
+        overlapped++;
+    if (overlapped == 0)
+      fail($sformatf("%s: no unmapped write answered while a coefficient read waited", what));
+
+    // COEFFICIENT WRITE
+    staged = $urandom;
+    high = $urandom;
+    reg_write(coef_low(column), staged);
+    accepts.delete();
+    responses.delete();
+    open = 1'b1;
+    fork
+      begin
+        u_axi.write(coef_high(column), high, response);
+        open = 1'b0;
+      end
+      begin
+        @(u_axi.write_accepted);
+        while (open) begin
+          unmapped_read(alias_of(coef_low(column)), what);
+          accepts.push_back(u_axi.read_accept_cycle);
+          responses.push_back(u_axi.read_response_cycle);
+        end
+      end
+    join
+    if (response != OKAY)
+      fail($sformatf("%s: coefficient write beside unmapped reads: response %0d", what, response));
+    coef[column] = {high, staged};
+    coef_before[column] = coef[column];
+    lms_event[column] = -1;
+    overlapped = 0;
+    foreach (accepts[i])
+      if (accepts[i] > u_axi.write_accept_cycle && responses[i] < u_axi.write_response_cycle)
+        overlapped++;
+    if (overlapped == 0)
+      fail($sformatf("%s: no unmapped read answered while a coefficient write waited", what));
+    coef_check(column, coef[column], {what, ": column written beside unmapped reads"});
+    if (in_row)
+      drain(400);
+  endtask
+
+  // Half of the addresses alias a column of the row's calibration phase.
+  function automatic logic [15:0] traffic_address();
+    int column;
+    if ($urandom % 2 == 0)
+      return random_unmapped();
+    column = 512 * int'($urandom % 4) + 2 * (8 * int'($urandom % 32) + last_phase) + int'($urandom % 2);
+    return alias_of(($urandom % 2 == 0) ? coef_low(column) : coef_high(column));
+  endfunction
+
+  // Both channels carry unmapped accesses through calibrating rows. Any SRAM
+  // access would displace a write-back, which the checks of the calibrated
+  // columns would show.
+  task automatic unmapped_traffic(int rows);
+    int first_event;
+    int checked;
+    longint target;
+
+    reg_write(ADDR_CTRL, 32'h000000F3);
+    reg_write(ADDR_WINDOW, WINDOW_RESET);
+    reg_write(ADDR_DITHER, 32'd8 + 32'($urandom % 32));
+    clear_status();
+    first_event = event_count;
+    target = cycle + 2;
+    for (int r = 0; r < rows; r++) begin
+      wait_until(target, "row_sync");
+      directed_row(r == 0, 1'b0);
+      target = cycle + ROW_CYCLES + ((r % 2 == 0) ? 0 : longint'($urandom % 200));
+      fork
+        while (cycle < target - 40)
+          unmapped_read(traffic_address(), "in a calibrating row");
+        while (cycle < target - 40)
+          unmapped_write(traffic_address(), $urandom, "in a calibrating row");
+      join
+    end
+    wait_until(target, "end of the calibrating rows");
+    drain(400);
+
+    checked = 0;
+    for (int c = 0; c < COLUMNS; c++)
+      if (lms_event[c] >= first_event) begin
+        coef_check(c, coef[c], "calibrated column after unmapped accesses in its row");
+        checked++;
+      end
+    if (checked == 0)
+      fail("no column calibrated in the rows with unmapped accesses");
+    reg_check(ADDR_STATUS, status, STATUS_FIELDS, "STATUS after the rows with unmapped accesses");
+    check_all_registers("after the rows with unmapped accesses");
+  endtask
+
+  // A long core reset in mid-row. A coefficient read, then a BIST_CTRL write,
+  // waits with ready low on one channel while unmapped accesses on the other
+  // are accepted and answered.
+  task automatic unmapped_core_reset();
+    logic [31:0] data;
+    int response;
+    int column;
+    int in_reset;
+
+    reg_write(ADDR_CTRL, 32'h000000F1);
+    for (int held = 0; held < 2; held++) begin
+      wait_until(cycle + 2, "row_sync");
+      directed_row(1'b0, 1'b0);
+      wait_cycles(60 + int'($urandom % 100));
+      column = int'($urandom % COLUMNS);
+      in_reset = 0;
+      fork
+        reset_core(64);
+        begin
+          wait_cycles(4);
+          fork
+            begin
+              if (held == 0)
+                u_axi.read(coef_low(column), data, response);
+              else
+                u_axi.write(ADDR_BIST_CTRL, 32'd0, response);
+            end
+            while (core_low && cycle < core_fall + 48) begin
+              if (held == 0) begin
+                unmapped_write(($urandom % 2 == 0) ? random_unmapped() : alias_of(16'(4 * ($urandom % 8))), $urandom,
+                               "during a core reset");
+                if (in_core_reset(u_axi.write_accept_cycle))
+                  in_reset++;
+              end else begin
+                unmapped_read(random_unmapped(), "during a core reset");
+                if (in_core_reset(u_axi.read_accept_cycle))
+                  in_reset++;
+              end
+            end
+          join
+        end
+      join
+      if (held == 0 && (response != OKAY || data != coef[column][31:0]))
+        fail($sformatf("coefficient read held over a core reset: response %0d, 0x%08h, expected 0x%08h", response,
+                       data, coef[column][31:0]));
+      if (held == 1 && response != OKAY)
+        fail($sformatf("BIST_CTRL write held over a core reset: response %0d", response));
+      if (in_reset < 4)
+        fail($sformatf("%0d unmapped %s accepted during a core reset, expected at least 4", in_reset,
+                       held == 0 ? "writes" : "reads"));
+      resync_after_core_reset();
+    end
+    check_all_registers("after core resets with unmapped accesses");
+    reg_check(ADDR_STATUS, status, STATUS_FIELDS, "STATUS after core resets with unmapped accesses");
+    check_row_register("after core resets with unmapped accesses");
+  endtask
+
+  // Accesses on both channels are presented together on each clk_cfg edge
+  // from two before the end of a core reset to three after it. Steps 0 and 1
+  // also pair an unmapped access with a coefficient access.
+  task automatic core_reset_end_sweep();
+    logic [31:0] data;
+    logic [31:0] value;
+    int read_response;
+    int write_response;
+    int column;
+    longint first_edge;
+    longint target;
+
+    for (int variant = 0; variant < 3; variant++)
+      for (int step = -2; step <= 3; step++) begin
+        if (variant > 0 && step != 0 && step != 1)
+          continue;
+        column = int'($urandom % COLUMNS);
+        value = $urandom;
+        if (variant == 2)
+          reg_write(coef_low(column), coef[column][31:0]);
+        fork
+          reset_core(CORE_RESET_CYCLES);
+          begin
+            wait (core_low);
+            first_edge = core_fall + CORE_RESET_CYCLES + 3;
+            if (first_edge % 2 == 0)
+              first_edge++;
+            target = first_edge + 2 * step;
+            while (cycle < target - 3)
+              @(negedge clk_core);
+            read_response = SLVERR;
+            write_response = SLVERR;
+            fork
+              if (variant == 1)
+                u_axi.read(coef_low(column), data, read_response);
+              else
+                unmapped_read(random_unmapped(), "at the end of a core reset");
+              if (variant == 2)
+                u_axi.write(coef_high(column), value, write_response);
+              else
+                unmapped_write(random_unmapped(), value, "at the end of a core reset");
+            join
+          end
+        join
+        if (u_axi.read_present_cycle != target || u_axi.write_present_cycle != target)
+          fail($sformatf("accesses at the end of a core reset presented in cycles %0d and %0d, planned for %0d",
+                         u_axi.read_present_cycle, u_axi.write_present_cycle, target));
+        if (variant != 1 && u_axi.read_accept_cycle != target + read_accept_delay)
+          fail($sformatf("unmapped read presented in cycle %0d at the end of a core reset accepted in cycle %0d",
+                         target, u_axi.read_accept_cycle));
+        if (variant != 2 && u_axi.write_accept_cycle != target + write_accept_delay)
+          fail($sformatf("unmapped write presented in cycle %0d at the end of a core reset accepted in cycle %0d",
+                         target, u_axi.write_accept_cycle));
+        if (verbose)
+          $display("core reset end, variant %0d step %0d: target %0d, accepted %0d and %0d, last reset cycle %0d",
+                   variant, step, target, u_axi.read_accept_cycle, u_axi.write_accept_cycle, core_reset_to[$]);
+        if (variant == 1 && (read_response != OKAY || data != coef[column][31:0]))
+          fail($sformatf("coefficient read at the end of a core reset: response %0d, 0x%08h, expected 0x%08h",
+                         read_response, data, coef[column][31:0]));
+        if (variant == 2) begin
+          if (write_response != OKAY)
+            fail($sformatf("coefficient write at the end of a core reset: response %0d", write_response));
+          coef[column] = {value, coef[column][31:0]};
+          coef_before[column] = coef[column];
+          lms_event[column] = -1;
+          coef_check(column, coef[column], "column written at the end of a core reset");
+        end
+      end
+    check_all_registers("after the core reset end sweep");
+  endtask
+
+  // Read and write by kind:
+  // 0 unmapped, unmapped
+  // 1 unmapped, DITHER
+  // 2 ID, unmapped
+  // 3 unmapped, unmapped, after both resets
+  task automatic cfg_reset_end_checks();
+    logic [31:0] data;
+    logic [31:0] amplitude;
+    int read_response;
+    int write_response;
+    longint target;
+
+    for (int kind = 0; kind < 4; kind++) begin
+      if (kind == 3)
+        reset_both(CORE_RESET_CYCLES, CFG_RESET_CYCLES);
+      else
+        reset_cfg(CFG_RESET_CYCLES);
+      target = cfg_reset_to[$] + 2;
+      amplitude = 32'd1 + 32'($urandom % 255);
+      read_response = SLVERR;
+      write_response = SLVERR;
+      fork
+        if (kind == 2)
+          u_axi.read(ADDR_ID, data, read_response);
+        else
+          unmapped_read(random_unmapped(), "in the first cycle after a configuration reset");
+        if (kind == 1)
+          u_axi.write(ADDR_DITHER, amplitude, write_response);
+        else
+          unmapped_write(random_unmapped(), $urandom, "in the first cycle after a configuration reset");
+      join
+      if (u_axi.read_present_cycle >= target || u_axi.write_present_cycle >= target)
+        fail($sformatf("accesses after a configuration reset presented in cycles %0d and %0d, not before cycle %0d",
+                       u_axi.read_present_cycle, u_axi.write_present_cycle, target));
+      if (u_axi.read_accept_cycle != target + read_accept_delay
+          || u_axi.write_accept_cycle != target + write_accept_delay)
+        fail($sformatf("accesses waiting as a configuration reset ends accepted in cycles %0d and %0d, expected %0d and %0d",
+                       u_axi.read_accept_cycle, u_axi.write_accept_cycle, target + read_accept_delay,
+                       target + write_accept_delay));
+      if (kind == 1) begin
+        if (write_response != OKAY)
+          fail($sformatf("DITHER write after a configuration reset: response %0d", write_response));
+        model_write(ADDR_DITHER, amplitude);
+      end
+      if (kind == 2 && (read_response != OKAY || data != ID_VALUE))
+        fail($sformatf("ID read after a configuration reset: response %0d, 0x%08h", read_response, data));
+      check_all_registers("after a configuration reset and unmapped accesses");
+      reg_check(ADDR_STATUS, 32'd0, 32'hFFFFFFFF, "STATUS after a configuration reset and unmapped accesses");
+    end
+  endtask
+
+  // Only the first errors of a run are printed, so each part of the run
+  // reports its own count and first error.
+  task automatic part_errors(string part, int unsigned errors_before);
+    if (error_count != errors_before)
+      $display("unmapped run, %s: %0d errors, first: %s", part, error_count - errors_before,
+               error_messages[errors_before]);
+  endtask
+
+  task automatic test_unmapped();
+    int unsigned errors_before;
+    noise = 1'b1;
+    u_axi.random_strobes = 1'b1;
+    reset_both(20, 20);
+    wait_cycles(10);
+    reg_check(ADDR_ID, ID_VALUE, 32'hFFFFFFFF, "ID after power-up");
+
+    errors_before = error_count;
+    unmapped_during_bist();
+    part_errors("during BIST", errors_before);
+    for (int i = 0; i < 64; i++)
+      coef_write(int'($urandom % COLUMNS), random_coef());
+    coef_write(0, random_coef());
+    coef_write(COLUMNS - 1, random_coef());
+
+    errors_before = error_count;
+    unmapped_idle();
+    part_errors("idle", errors_before);
+    errors_before = error_count;
+    for (int kind = 0; kind < 7; kind++)
+      unmapped_pair(kind, "both channels in one cycle");
+    part_errors("both channels in one cycle", errors_before);
+    errors_before = error_count;
+    unmapped_beside_coefficient(1'b0, "beside a coefficient access");
+    unmapped_beside_coefficient(1'b1, "beside a coefficient access in a row");
+    part_errors("beside a coefficient access", errors_before);
+    errors_before = error_count;
+    unmapped_traffic(4);
+    part_errors("calibrating rows", errors_before);
+    errors_before = error_count;
+    unmapped_core_reset();
+    part_errors("during a core reset", errors_before);
+    errors_before = error_count;
+    core_reset_end_sweep();
+    part_errors("around the end of a core reset", errors_before);
+    errors_before = error_count;
+    cfg_reset_end_checks();
+    part_errors("first cycle after a configuration reset", errors_before);
+    $display("unmapped addresses: %0d reads and %0d writes checked", unmapped_reads, unmapped_writes);
+  endtask
+
   // END OF RUN
   task automatic finish_run();
     $display("checked %0d output words in %0d lines; longest coefficient access %0d clk_cfg cycles", words_checked,
@@ -2040,6 +2726,7 @@
       "frames": test_frames();
       "bist": test_bist();
       "bistfault": test_bist_fault();
+      "unmapped": test_unmapped();
       default: fail($sformatf("unknown test %s", test));
     endcase
     finish_run();
