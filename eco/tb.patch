--- a/tb/thornback_dpd_tb.sv
+++ b/tb/thornback_dpd_tb.sv
@@ -11,7 +11,7 @@
   localparam logic [7:0] ADDR_STATUS = 8'h02;
   localparam logic [7:0] ADDR_COEF_ADDR = 8'h03;
   localparam logic [7:0] ADDR_COEF_DATA = 8'h04;
-  localparam logic [31:0] ID_VALUE = 32'h5444_5002;
+  localparam logic [31:0] ID_VALUE = 32'h5444_5012;
 
   localparam int LATENCY = 15;
   localparam int RING = 32;
@@ -28,6 +28,7 @@
   localparam int REGISTER_ACK_BOUND = 5;
   localparam int COEFFICIENT_ACK_BOUND = 12;
   localparam logic [31:0] FAILED_RDATA = 32'h8000_0000;
+  localparam logic [31:0] STATUS_ERROR = 32'h0000_3000;
   localparam real RESET_MIN_NS = 60.0;
   localparam real REG_PERIOD_NS = 20.0;
   localparam int HELD_TAKE_EDGE = 5;
@@ -963,7 +964,8 @@
             if (index < coef_count) begin
               coef_mirror[p][shadow][region_index][index] = wdata[23:0];
               coef_known[p][shadow][region_index][index] = 1;
-            end
+            end else
+              sticky[c] = 1;
             advance_coef_addr();
           end
         end else begin
@@ -1132,9 +1134,10 @@
     bit known;
     bit has_alt;
 
+    // The test applies an unchecked write to the model itself
     if (request.raw) begin
-      if (request.write)
-        fail("bench: unchecked access must be a read");
+      if (request.write && rdata !== '0)
+        fail($sformatf("reg_rdata is %h during the acknowledge of a write", rdata));
       return;
     end
     if (request.addr == ADDR_ID && !request.write && !depth_known) begin
@@ -2803,6 +2806,216 @@
     drain();
   endtask
 
+  // Absent coefficient indices
+
+  function automatic int unsigned post_unchecked_write(input logic [7:0] addr, input logic [31:0] data);
+    pending.push_back('{raw: 1'b1, write: 1'b1, addr: addr, data: data});
+    issued++;
+    return issued;
+  endfunction
+
+  function automatic logic [31:0] error_bit(input int c);
+    return 32'h0000_1000 << c;
+  endfunction
+
+  // A write to an absent index, then a read of the same address
+  task automatic absent_write(input int p, input int region_index, input int index);
+    int c = p / 2;
+    logic [31:0] data;
+    logic [31:0] after_write;
+    logic [31:0] after_read;
+
+    write_register(ADDR_STATUS, STATUS_ERROR);
+    set_coef_addr(p, region_index, index);
+    write_register(ADDR_COEF_DATA, test_rand());
+    require(!completed_failed && completed_rdata === '0,
+            $sformatf("write to absent index %0d of partition %0d acknowledged with reg_rdata %h", index, p,
+                      completed_rdata));
+    require_status(STATUS_ERROR, error_bit(c),
+                   $sformatf("a write to absent index %0d of partition %0d", index, p));
+    read_register(ADDR_COEF_ADDR, after_write);
+
+    write_register(ADDR_STATUS, STATUS_ERROR);
+    set_coef_addr(p, region_index, index);
+    read_register(ADDR_COEF_DATA, data);
+    require(data === '0, $sformatf("read of absent index %0d of partition %0d gives %h", index, p, data));
+    require_status(STATUS_ERROR, '0, $sformatf("a read of absent index %0d of partition %0d", index, p));
+    read_register(ADDR_COEF_ADDR, after_read);
+    require(after_write === after_read,
+            $sformatf("COEF_ADDR %h after a write to absent index %0d of partition %0d, but %h after a read",
+                      after_write, index, p, after_read));
+  endtask
+
+  // An absent-index write posted just after a reg_clk edge, and the marker
+  // that takes the chain's armed swap a given number of clk edges later, or
+  // earlier for a negative offset. STATUS is read straight after the
+  // acknowledge, so an armed chain there means that the write met it armed
+  // and must have been refused.
+  task automatic race_absent_write(input int c, input int offset, output bit accepted, output bit seen_armed);
+    int p = 2 * c + test_range(0, 1);
+    int region_index = test_range(0, 127);
+    int index = test_range(coef_count, 7);
+    bit armed_bank = bank_pointer[c];
+    logic [13:0] first_address = coef_addr_of(p, region_index, index);
+    logic [31:0] status;
+    logic [31:0] address;
+    int unsigned id;
+
+    write_register(ADDR_STATUS, STATUS_ERROR);
+    set_coef_addr(p, region_index, index);
+    control_write(32'(1) << c);
+    check_register(ADDR_STATUS);
+
+    @(posedge reg_clk);
+    #2;
+    fork
+      begin
+        wait_clk(offset > 0 ? offset : 0);
+        request_frame(c);
+      end
+      begin
+        wait_clk(offset < 0 ? -offset : 0);
+        id = post_unchecked_write(ADDR_COEF_DATA, test_rand());
+        wait_request(id);
+        require(!completed_failed && completed_rdata === '0,
+                $sformatf("absent-index write against the swap of chain %0d acknowledged with reg_rdata %h",
+                          c, completed_rdata));
+        read_unchecked(ADDR_STATUS, status);
+      end
+    join
+    read_unchecked(ADDR_COEF_ADDR, address);
+    accepted = address[13:0] !== first_address;
+    seen_armed = status[c];
+
+    require(status[13:12] === 2'(1 << c),
+            $sformatf("STATUS %h after an absent-index write to partition %0d met the swap (offset %0d)", status,
+                      p, offset));
+    require(status[c] === (status[4 + c] === armed_bank),
+            $sformatf("STATUS %h shows armed and active bank of chain %0d out of step (offset %0d)", status, c,
+                      offset));
+    if (accepted)
+      require(!status[c],
+              $sformatf("COEF_ADDR moved from %h to %h, but STATUS %h still shows chain %0d armed (offset %0d)",
+                        first_address, address[13:0], status, c, offset));
+
+    // Model catches up once the marker has passed the quantizer
+    wait_clk(12);
+    sticky[c] = 1;
+    if (accepted)
+      advance_coef_addr();
+    check_register(ADDR_COEF_ADDR);
+    check_register(ADDR_STATUS);
+  endtask
+
+  task automatic test_absent_index();
+    logic [31:0] data;
+    int p;
+    int region_index;
+    int index;
+    int target [2];
+    bit accepted;
+    bit seen_armed;
+    int outcomes [2][2] = '{'{0, 0}, '{0, 0}};
+    string pattern [2] = '{"", ""};
+
+    set_traffic(TRAFFIC_PERIODIC);
+    frames_random = 0;
+    start_up();
+
+    // Metal revision 1
+    read_unchecked(ADDR_ID, data);
+    require(data === ID_VALUE, $sformatf("ID reads %h, expected %h", data, ID_VALUE));
+
+    // Both chains live, with a second set in each shadow bank
+    for (int c = 0; c < 2; c++) begin
+      bring_up(c, COEF_NORMAL);
+      program_random_thresholds(c);
+      load_regions(c, COEF_NORMAL);
+    end
+
+    // Both absent indices of every partition, in a region that its chain's
+    // samples reach. The two regions from there on are loaded in every
+    // shadow bank, to show a write that lands in the wrong place.
+    for (int c = 0; c < 2; c++)
+      target[c] = region_list[c][bank_pointer[c]][test_range(0, region_count[c][bank_pointer[c]] - 1)];
+    for (p = 0; p < 4; p++)
+      for (int c = 0; c < 2; c++) begin
+        set_coef_addr(p, target[c], 0);
+        for (int k = 0; k < 2 * coef_count; k++)
+          write_coef(random_coef(k % coef_count, COEF_NORMAL));
+      end
+    for (p = 0; p < 4; p++)
+      for (index = coef_count; index < 8; index++)
+        absent_write(p, target[p / 2], index);
+    for (p = 0; p < 4; p++)
+      for (int c = 0; c < 2; c++) begin
+        set_coef_addr(p, target[c], 0);
+        for (int k = 0; k < 2 * coef_count; k++)
+          check_register(ADDR_COEF_DATA);
+      end
+    verify_regions(0);
+    verify_regions(1);
+
+    // Error bits clear only where 1 is written
+    write_register(ADDR_STATUS, STATUS_ERROR);
+    for (int c = 0; c < 2; c++) begin
+      set_coef_addr(2 * c + test_range(0, 1), test_range(0, 127), test_range(coef_count, 7));
+      write_register(ADDR_COEF_DATA, test_rand());
+      check_register(ADDR_COEF_ADDR);
+    end
+    require_status(STATUS_ERROR, STATUS_ERROR, "absent-index writes to both chains");
+    write_register(ADDR_STATUS, ~STATUS_ERROR);
+    require_status(STATUS_ERROR, STATUS_ERROR, "a STATUS write of 1 to every bit but the error bits");
+    write_register(ADDR_STATUS, error_bit(0));
+    require_status(STATUS_ERROR, error_bit(1), "a STATUS write of 1 to the error bit of chain 0");
+    set_coef_addr(test_range(0, 1), test_range(0, 127), test_range(coef_count, 7));
+    write_register(ADDR_COEF_DATA, test_rand());
+    check_register(ADDR_COEF_ADDR);
+    write_register(ADDR_STATUS, error_bit(1));
+    require_status(STATUS_ERROR, error_bit(0), "a STATUS write of 1 to the error bit of chain 1");
+    write_register(ADDR_STATUS, error_bit(0));
+    check_register(ADDR_STATUS);
+
+    // An armed chain refuses the write, flags it and keeps COEF_ADDR
+    for (int c = 0; c < 2; c++) begin
+      p = 2 * c + test_range(0, 1);
+      region_index = test_range(0, 127);
+      index = test_range(coef_count, 7);
+      control_write(32'(1) << c);
+      set_coef_addr(p, region_index, index);
+      write_register(ADDR_COEF_DATA, test_rand());
+      require(!completed_failed && completed_rdata === '0,
+              $sformatf("write to absent index %0d of armed partition %0d acknowledged with reg_rdata %h", index,
+                        p, completed_rdata));
+      read_register(ADDR_COEF_ADDR, data);
+      require(data === {18'b0, coef_addr_of(p, region_index, index)},
+              $sformatf("COEF_ADDR %h after a refused write to absent index %0d of partition %0d", data, index, p));
+      require_status(STATUS_ERROR | 32'h3, error_bit(c) | 32'(1) << c,
+                     $sformatf("a write to absent index %0d of armed partition %0d", index, p));
+      control_write(32'h10 << c);
+      write_register(ADDR_STATUS, error_bit(c));
+      check_register(ADDR_STATUS);
+    end
+
+    // Writes that meet the swap of their chain end one of two ways. The
+    // marker moves a clk edge at a time across the decision, then in steps
+    // of 4 until it comes after a performed write's acknowledge.
+    for (int c = 0; c < 2; c++)
+      for (int offset = -8; offset < 64; offset += offset < 16 ? 1 : 4) begin
+        race_absent_write(c, offset, accepted, seen_armed);
+        outcomes[c][accepted]++;
+        pattern[c] = {pattern[c], accepted ? "P" : seen_armed ? "A" : "R"};
+      end
+    for (int c = 0; c < 2; c++)
+      $display("NOTE chain %0d absent-index writes against the swap at offsets -8 to 15 and 16 to 60 in steps of 4: %s (P performed, R refused, A refused and still armed after)",
+               c, pattern[c]);
+    require(outcomes[0][0] > 0 && outcomes[0][1] > 0 && outcomes[1][0] > 0 && outcomes[1][1] > 0,
+            "bench: the writes against the swap did not end both ways on both chains");
+
+    wait_clk(300);
+    drain();
+  endtask
+
   // Resets through the scan-mode bypass, with no sample near a release
   task automatic test_scan_mode();
     scan_mode = 1;
@@ -2904,6 +3117,7 @@
       "scan_mode": test_scan_mode();
       "offset_gaps": test_offset_gaps();
       "disarm_race": test_disarm_race();
+      "absent_index": test_absent_index();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
