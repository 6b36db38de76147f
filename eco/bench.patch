--- a/tb/refs_tb.sv
+++ b/tb/refs_tb.sv
@@ -874,6 +874,273 @@
   endtask
 
   //--------------------------------------------------------------------------
+  // APB port model
+  // Every access that ends with PREADY high has its PSLVERR checked against
+  // the register rules and goes to the STATUS model. Bit 2 of every STATUS
+  // read is compared with the model. Bits 0 and 1 come through crossings, so
+  // the runs check them only after waiting.
+
+  typedef struct packed {
+    logic [PARTS-1:0]      enable;
+    logic [PARTS-1:0][7:0] width;
+  } apb_state_t;
+
+  typedef struct {
+    bit          write;
+    logic [11:0] address;
+    logic [31:0] data;
+  } apb_request_t;
+
+  typedef struct {
+    logic [31:0] read_data;
+    bit          slave_error;
+    int          waits;
+  } apb_response_t;
+
+  apb_state_t     apb_model = '0;
+  status_register status_model = new();
+  int apb_up_edges = 0;
+  int refused_ends = 0;
+  int error_without_ready = 0;
+  int status_reads_checked = 0;
+
+  // values of the last APB edge, taken after the model has been updated
+  event        apb_model_edge;
+  bit          edge_access_end = 1'b0;
+  bit          edge_slave_error = 1'b0;
+  logic [31:0] edge_read_data = '0;
+
+  function automatic bit is_listed(logic [11:0] address);
+    if (address == 12'h000 || address == 12'h004) return 1'b1;
+    return address[11:8] == 4'h1 && address[4:0] inside {5'h00, 5'h04, 5'h08, 5'h0C, 5'h10};
+  endfunction
+
+  function automatic bit access_refused(apb_state_t state, bit write, logic [11:0] address, logic [31:0] data);
+    int p;
+    if (!is_listed(address)) return 1'b1;
+    if (!write || address == 12'h004) return 1'b0;
+    if (address == 12'h000) return 1'b1;
+    p = int'(address[7:5]);
+    case (address[4:0])
+      5'h00: return state.enable[p] && data[15:8] != state.width[p];
+      5'h04, 5'h08: return state.enable[p];
+      5'h10: return 1'b1;
+      default: return 1'b0;
+    endcase
+  endfunction
+
+  function automatic apb_state_t state_after(apb_state_t state, bit write, logic [11:0] address, logic [31:0] data);
+    int p;
+    if (write && address[11:8] == 4'h1 && address[4:0] == 5'h00) begin
+      p = int'(address[7:5]);
+      if (!state.enable[p]) state.width[p] = data[15:8];
+      state.enable[p] = data[0];
+    end
+    return state;
+  endfunction
+
+  always @(negedge apb_rst_n) begin
+    apb_up_edges = 0;
+    apb_model = '0;
+    status_model.apb_reset();
+  end
+
+  always @(posedge apb_clk) begin
+    bit refused;
+    logic [31:0] expected;
+    edge_access_end = apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready === 1'b1;
+    edge_slave_error = apb_pslverr === 1'b1;
+    edge_read_data = apb_prdata;
+    if (apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready !== 1'b1 && edge_slave_error) error_without_ready++;
+    if (apb_rst_n !== 1'b1) begin
+      apb_up_edges = 0;
+      apb_model = '0;
+      status_model.apb_reset();
+    end else begin
+      apb_up_edges++;
+      if (edge_access_end) begin
+        refused = access_refused(apb_model, apb_pwrite, apb_paddr, apb_pwdata);
+        if (checks_on != 0 && edge_slave_error != refused)
+          fail($sformatf("APB %s of %03h gave PSLVERR %0d, the register rules give %0d",
+                         apb_pwrite ? "write" : "read", apb_paddr, edge_slave_error, refused));
+        if (!apb_pwrite && apb_paddr == 12'h004) begin
+          expected = status_model.read();
+          status_reads_checked++;
+          if (checks_on != 0 && apb_prdata[2] !== expected[2])
+            fail($sformatf("STATUS reads %08h, bit 2 should be %0d", apb_prdata, expected[2]));
+        end
+        if (edge_slave_error) refused_ends++;
+        status_model.access(apb_pwrite, apb_paddr, apb_pwdata, edge_slave_error);
+        apb_model = state_after(apb_model, apb_pwrite, apb_paddr, apb_pwdata);
+      end
+    end
+    -> apb_model_edge;
+  end
+
+  function automatic apb_request_t make_request(bit write, logic [11:0] address, logic [31:0] data);
+    apb_request_t request;
+    request.write = write;
+    request.address = address;
+    request.data = data;
+    return request;
+  endfunction
+
+  // Accesses back to back, each setup phase in the cycle after the last
+  // access phase, starting at the next APB edge or, with `at_once`, now. An
+  // access is held until PREADY, through an APB reset if one comes, and may
+  // wait only in that reset and the 3 cycles after its release.
+  task automatic apb_chain(apb_request_t requests[$], output apb_response_t responses[$], input bit at_once = 0);
+    apb_lock.get(1);
+    responses.delete();
+    if (!at_once) @(apb_model_edge);
+    foreach (requests[i]) begin
+      apb_response_t response;
+      if (i == 0 && at_once) begin
+        apb_psel = 1'b1;
+        apb_penable = 1'b0;
+        apb_pwrite = requests[i].write;
+        apb_paddr = requests[i].address;
+        apb_pwdata = requests[i].data;
+      end else begin
+        apb_psel <= 1'b1;
+        apb_penable <= 1'b0;
+        apb_pwrite <= requests[i].write;
+        apb_paddr <= requests[i].address;
+        apb_pwdata <= requests[i].data;
+      end
+      @(apb_model_edge);
+      apb_penable <= 1'b1;
+      response.waits = 0;
+      forever begin
+        @(apb_model_edge);
+        if (edge_access_end) break;
+        if (apb_up_edges > 3)
+          fail($sformatf("APB access to %03h has a wait state %0d cycles after the APB reset", requests[i].address, apb_up_edges));
+        response.waits++;
+        if (response.waits > 64) begin
+          fail($sformatf("APB access to %03h gets no PREADY", requests[i].address));
+          break;
+        end
+      end
+      response.read_data = edge_read_data;
+      response.slave_error = edge_slave_error;
+      responses.push_back(response);
+      apb_accesses++;
+    end
+    apb_psel <= 1'b0;
+    apb_penable <= 1'b0;
+    apb_lock.put(1);
+  endtask
+
+  // An access to any register that the rules accept in `state`. STATUS
+  // writes leave bits 0 to 2 alone, so that the flags are only changed
+  // where a run means to.
+  function automatic apb_request_t accepted_request(apb_state_t state);
+    apb_request_t request;
+    int p;
+    p = $urandom_range(0, PARTS - 1);
+    request.write = 1'($urandom_range(0, 1));
+    request.data = $urandom();
+    case ($urandom_range(0, 6))
+      0: begin
+        request.address = 12'h000;
+        request.write = 1'b0;
+      end
+      1: begin
+        request.address = 12'h004;
+        request.data[2:0] = 3'b000;
+      end
+      2: begin
+        request.address = ctrl_address(p);
+        request.data[15:8] = state.enable[p] ? state.width[p] : 8'($urandom_range(1, 128));
+      end
+      3: begin
+        request.address = ring_base_address(p);
+        if (state.enable[p]) request.write = 1'b0;
+      end
+      4: begin
+        request.address = ring_size_address(p);
+        if (state.enable[p]) request.write = 1'b0;
+        if (request.data[31:12] == 20'd0) request.data[12] = 1'b1;
+      end
+      5: request.address = rd_ptr_address(p);
+      default: begin
+        request.address = wr_ptr_address(p);
+        request.write = 1'b0;
+      end
+    endcase
+    return request;
+  endfunction
+
+  function automatic void accepted_chain(int length, output apb_request_t requests[$]);
+    apb_state_t state;
+    state = apb_model;
+    requests.delete();
+    repeat (length) begin
+      apb_request_t request;
+      request = accepted_request(state);
+      state = state_after(state, request.write, request.address, request.data);
+      requests.push_back(request);
+    end
+  endfunction
+
+  // accepted accesses in the background while a run applies resets
+  bit traffic_on = 1'b0;
+  bit traffic_busy = 1'b0;
+  int traffic_accesses = 0;
+  int traffic_held = 0;
+
+  task automatic apb_traffic();
+    apb_request_t requests[$];
+    apb_response_t responses[$];
+    traffic_busy = 1'b1;
+    while (traffic_on) begin
+      accepted_chain($urandom_range(1, 6), requests);
+      apb_chain(requests, responses);
+      traffic_accesses += requests.size();
+      foreach (responses[i]) if (responses[i].waits != 0) traffic_held++;
+      repeat ($urandom_range(0, 2)) @(posedge apb_clk);
+    end
+    traffic_busy = 1'b0;
+  endtask
+
+  task automatic start_traffic();
+    traffic_on = 1'b1;
+    fork
+      apb_traffic();
+    join_none
+  endtask
+
+  task automatic stop_traffic();
+    traffic_on = 1'b0;
+    while (traffic_busy) @(posedge apb_clk);
+  endtask
+
+  // One access and a STATUS read in the cycle after it. The read's PWDATA is
+  // all ones, which a read must ignore.
+  task automatic access_then_status(bit write, logic [11:0] address, logic [31:0] data, bit expect_error,
+                                    logic [31:0] expected_status, string what, input bit at_once = 0);
+    apb_request_t requests[$];
+    apb_response_t responses[$];
+    requests.push_back(make_request(write, address, data));
+    requests.push_back(make_request(1'b0, 12'h004, 32'hFFFF_FFFF));
+    apb_chain(requests, responses, at_once);
+    if (responses[0].slave_error != expect_error)
+      fail($sformatf("%s gave PSLVERR %0d, expected %0d", what, responses[0].slave_error, expect_error));
+    if (responses[1].read_data !== expected_status)
+      fail($sformatf("STATUS reads %08h right after %s, expected %08h", responses[1].read_data, what, expected_status));
+  endtask
+
+  task automatic refused_then_status(bit write, logic [11:0] address, logic [31:0] data, logic [31:0] expected_status,
+                                     string what);
+    access_then_status(write, address, data, 1'b1, expected_status, what);
+  endtask
+
+  task automatic status_write_then_read(logic [31:0] data, logic [31:0] expected_status);
+    access_then_status(1'b1, 12'h004, data, 1'b0, expected_status, $sformatf("a STATUS write of %08h", data));
+  endtask
+
+  //--------------------------------------------------------------------------
   // Software ring reader
 
   typedef struct {
@@ -1334,8 +1601,11 @@
       search_percent[p] = 100;
       search_columns[p] = p < 4 ? 1 : 2;
     end
-    apb_write(12'h004, 32'h3);
+    apb_write(12'h004, 32'h7);
     apb_expect(12'h004, 32'h0, "STATUS after clearing");
+
+    // STATUS bit 2 set, for the core reset to keep
+    apb_expect(12'h008, 32'h0, "unlisted address 008", 1'b1);
     wait_for_crossing();
     for (int p = 0; p < PARTS; p++)
       for (int i = 0; i < 2; i++) to_send[p].push_back(p < 4 ? make_picture(1, 3, CONTENT_GRADIENT) : make_picture(2, 2, CONTENT_GRADIENT));
@@ -1378,8 +1648,11 @@
     end
     apb_read(12'h004, value);
     if (value[0] !== 1'b1) fail($sformatf("STATUS reads %08h after a core reset, bit 0 clear", value));
+    if (value[2] !== 1'b1) fail($sformatf("STATUS reads %08h after a core reset, bit 2 clear", value));
     apb_write(12'h004, 32'h1);
-    apb_expect(12'h004, 32'h0, "STATUS after clearing bit 0");
+    apb_expect(12'h004, 32'h4, "STATUS after clearing bit 0");
+    apb_write(12'h004, 32'h4);
+    apb_expect(12'h004, 32'h0, "STATUS after clearing bit 2");
     reader_on = 1;
     wait_for_pictures(100000);
 
@@ -1400,7 +1673,7 @@
     end
     for (int p = 0; p < PARTS; p++) to_send[p].push_back(p < 4 ? make_picture(1, 1, CONTENT_GRADIENT) : make_picture(2, 1, CONTENT_GRADIENT));
     wait_for_pictures(20000);
-    $display("CHECK core reset: readies low in reset, pointers 0 and STATUS bit 0 set after it, six resets in all");
+    $display("CHECK core reset: readies low in reset, pointers 0, STATUS bit 0 set and bit 2 kept after it, six resets in all");
   endtask
 
   // Core reset between pictures, then long enough for the configuration and
@@ -1438,6 +1711,14 @@
       axi_ring_close_time[p] = 1.0e12;
     end
 
+    // STATUS bit 2 set, for the APB reset to clear
+    apb_write(12'h000, 32'h0, 1'b1);
+    begin
+      logic [31:0] value;
+      apb_read(12'h004, value);
+      if (value[2] !== 1'b1) fail($sformatf("STATUS reads %08h after a refused write, bit 2 clear", value));
+    end
+
     // reset in the access phase of a read with PREADY high
     apb_lock.get(1);
     @(apb_edge);
@@ -1474,6 +1755,7 @@
       apb_expect(ring_size_address(p), 32'h0, $sformatf("RING_SIZE_%0d after the APB reset", p));
       apb_expect(rd_ptr_address(p), 32'h0, $sformatf("RD_PTR_%0d after the APB reset", p));
     end
+    apb_expect(12'h004, 32'h0, "STATUS after the APB reset");
 
     // beats already issued complete, then nothing moves
     while ($realtime < axi_ring_close_time[0]) @(posedge core_clk);
@@ -1500,7 +1782,7 @@
     for (int p = 0; p < PARTS; p++) input_open[p] = 1;
     reader_on = 1;
     wait_for_pictures(100000);
-    $display("CHECK APB reset: PREADY low in reset, registers 0, no write to an unconfigured ring, streams held and resumed");
+    $display("CHECK APB reset: PREADY low in reset, registers and STATUS 0, no write to an unconfigured ring, streams held and resumed");
   endtask
 
   // TAP: IDCODE, BYPASS, a passing BIST run, and a TAP reset alone in the
@@ -1853,6 +2135,9 @@
       apb_write(address, 32'hFFFF_FFFF, 1'b1);
       apb_expect(address, 32'h0, $sformatf("unlisted address %03h after a write", address), 1'b1);
     end
+    apb_expect(12'h004, 32'h4, "STATUS after refused accesses");
+    apb_write(12'h004, 32'h4);
+    apb_expect(12'h004, 32'h0, "STATUS after clearing bit 2");
 
     // base, size and width locked while enabled
     apb_write(ring_base_address(2), 32'h2000_0000);
@@ -1865,13 +2150,14 @@
     apb_expect(ring_base_address(2), 32'h2000_0000, "RING_BASE_2 after a write while enabled");
     apb_expect(ring_size_address(2), 32'h0000_4000, "RING_SIZE_2 after a write while enabled");
     apb_expect(ctrl_address(2), 32'h0000_0201, "CTRL_2 after a width write while enabled");
+    apb_expect(12'h004, 32'h4, "STATUS after writes refused while enabled");
     apb_write(ctrl_address(2), 32'h0000_0200);
     apb_expect(ctrl_address(2), 32'h0000_0200, "CTRL_2 disabled");
     apb_write(ring_base_address(2), 32'h3000_0000);
     apb_expect(ring_base_address(2), 32'h3000_0000, "RING_BASE_2 written while disabled");
     for (int p = 0; p < PARTS; p++)
       if (beats_written[p] != 0) fail($sformatf("partition %0d wrote %0d beats with no input", p, beats_written[p]));
-    $display("CHECK registers: %0d accesses, reset values, RW, RO, W1C, PSLVERR and locked fields", apb_accesses);
+    $display("CHECK registers: %0d accesses, reset values, RW, RO, W1C, PSLVERR with STATUS bit 2, and locked fields", apb_accesses);
   endtask
 
   // Input as fast as it is taken on partition 0 while every cycle reads bank 0
@@ -1895,6 +2181,288 @@
              bank_words_done[0], search_reads[0], ready_low_edges[0]);
   endtask
 
+  // Core reset alone, returning at its release
+  task automatic core_reset_pulse();
+    @(posedge core_clk);
+    #(0.3 * core_period_ns) core_rst_n = 1'b0;
+    reset_epoch++;
+    forget_recent_bank_words();
+    for (int p = 0; p < PARTS; p++) restart_stream(p);
+    repeat (40) @(posedge core_clk);
+    #(0.4 * core_period_ns) core_rst_n = 1'b1;
+  endtask
+
+  // TAP reset alone with TMS high, returning at its release
+  task automatic tap_reset_pulse();
+    @(negedge tap_tck);
+    #2.0 tap_trst_n = 1'b0;
+    @(negedge tap_tck);
+    #3.0 tap_trst_n = 1'b1;
+  endtask
+
+  // An access and a STATUS read behind it, with the APB reset asserted in the
+  // middle of the access phase, or before the setup phase with `from_reset`.
+  // The master keeps PSEL and PENABLE through the release, so the access ends
+  // only once PREADY has risen again, `release_ns` after an APB edge.
+  task automatic access_across_apb_reset(apb_request_t request, bit from_reset, real release_ns, bit expect_error,
+                                         logic [31:0] expected_read, logic [31:0] expected_status, string what);
+    apb_request_t requests[$];
+    apb_response_t responses[$];
+    requests.push_back(request);
+    requests.push_back(make_request(1'b0, 12'h004, 32'h0));
+    if (from_reset) begin
+      @(posedge apb_clk);
+      #1.0 apb_rst_n = 1'b0;
+    end
+    fork
+      apb_chain(requests, responses);
+      begin
+        if (!from_reset) begin
+          // the last access's PENABLE falls only at the end of this time step
+          wait (apb_penable === 1'b0);
+          wait (apb_psel === 1'b1 && apb_penable === 1'b1);
+          #(0.4 * APB_PERIOD_NS);
+          if (apb_pready !== 1'b1) fail("apb_pready low in the middle of a one-cycle access phase");
+          apb_rst_n = 1'b0;
+        end
+        repeat (3) @(posedge apb_clk);
+        #(release_ns) apb_rst_n = 1'b1;
+      end
+    join
+    if (responses[0].waits == 0) fail($sformatf("%s ended with no wait state", what));
+    if (responses[0].slave_error != expect_error)
+      fail($sformatf("%s gave PSLVERR %0d, expected %0d", what, responses[0].slave_error, expect_error));
+    if (!request.write && responses[0].read_data !== expected_read)
+      fail($sformatf("%s read %08h, expected %08h", what, responses[0].read_data, expected_read));
+    if (responses[1].read_data !== expected_status)
+      fail($sformatf("STATUS reads %08h right after %s, expected %08h", responses[1].read_data, what, expected_status));
+  endtask
+
+  // STATUS bit 2 from each kind of refused access, beside accepted accesses
+  // of the same registers, then its clear, bits 0 and 1 beside it, a long
+  // run of accepted accesses, and the three resets in APB traffic
+  task automatic run_refused_access();
+    logic [31:0] value;
+    int refused_count;
+    int accepted;
+    int refused_before;
+    int tries;
+    apb_request_t requests[$];
+    apb_response_t responses[$];
+    int hits [7][2];
+    string kind_names [7] = '{"ID", "STATUS", "CTRL", "RING_BASE", "RING_SIZE", "RD_PTR", "WR_PTR"};
+    int held;
+
+    apb_write(12'h004, 32'h7);
+    apb_expect(12'h004, 32'h0, "STATUS after clearing");
+
+    // every kind of refused access, each read back in the next cycle
+    apb_write(ctrl_address(2), 32'h0000_0301);
+    apb_write(ctrl_address(5), 32'h0000_0701);
+    refused_count = 0;
+    for (int i = 0; i < 10; i++) begin
+      logic [11:0] address;
+      case (i)
+        0: address = 12'h008;
+        1: address = 12'h00C;
+        2: address = 12'h002;
+        3: address = 12'h0FC;
+        4: address = 12'h114;
+        5: address = 12'h11C;
+        6: address = 12'h1F4;
+        7: address = 12'h200;
+        8: address = 12'h800;
+        default: address = 12'hFFC;
+      endcase
+      refused_then_status(1'b0, address, $urandom(), 32'h4, $sformatf("a read of unlisted %03h", address));
+      status_write_then_read(32'h4, 32'h0);
+      refused_then_status(1'b1, address, $urandom(), 32'h4, $sformatf("a write of unlisted %03h", address));
+      status_write_then_read(32'h4, 32'h0);
+      refused_count += 2;
+    end
+    refused_then_status(1'b1, 12'h000, 32'h5245_4653, 32'h4, "a write of ID");
+    status_write_then_read(32'h4, 32'h0);
+    refused_count++;
+    foreach (WIDE_PARTS[i]) begin
+      refused_then_status(1'b1, wr_ptr_address(WIDE_PARTS[i]), 32'h40, 32'h4, $sformatf("a write of WR_PTR_%0d", WIDE_PARTS[i]));
+      status_write_then_read(32'h4, 32'h0);
+      refused_count++;
+    end
+    for (int p = 2; p <= 5; p += 3) begin
+      refused_then_status(1'b1, ring_base_address(p), 32'h4000_0000, 32'h4, $sformatf("a write of RING_BASE_%0d while enabled", p));
+      status_write_then_read(32'h4, 32'h0);
+      refused_then_status(1'b1, ring_size_address(p), 32'h0000_8000, 32'h4, $sformatf("a write of RING_SIZE_%0d while enabled", p));
+      status_write_then_read(32'h4, 32'h0);
+      refused_count += 2;
+    end
+    refused_then_status(1'b1, ctrl_address(2), 32'h0000_0401, 32'h4, "a CTRL_2 write of a new width while enabled");
+    status_write_then_read(32'h4, 32'h0);
+    refused_then_status(1'b1, ctrl_address(5), 32'h0000_0200, 32'h4, "a CTRL_5 write of a new width that disables");
+    status_write_then_read(32'h4, 32'h0);
+    apb_expect(ctrl_address(5), 32'h0000_0700, "CTRL_5 after a refused width that disables");
+    refused_count += 2;
+
+    // accepted accesses of the same registers leave it clear
+    accepted = 0;
+    access_then_status(1'b0, 12'h000, $urandom(), 1'b0, 32'h0, "a read of ID");
+    access_then_status(1'b0, wr_ptr_address(7), $urandom(), 1'b0, 32'h0, "a read of WR_PTR_7");
+    access_then_status(1'b0, ctrl_address(2), 32'h0000_0901, 1'b0, 32'h0, "a read of CTRL_2 with another width on PWDATA");
+    access_then_status(1'b0, ring_base_address(2), $urandom(), 1'b0, 32'h0, "a read of RING_BASE_2 while enabled");
+    access_then_status(1'b0, ring_size_address(2), $urandom(), 1'b0, 32'h0, "a read of RING_SIZE_2 while enabled");
+    access_then_status(1'b1, rd_ptr_address(2), 32'h0000_0040, 1'b0, 32'h0, "a write of RD_PTR_2 while enabled");
+    access_then_status(1'b1, ctrl_address(2), 32'h0000_0301, 1'b0, 32'h0, "a CTRL_2 write of its own width while enabled");
+    access_then_status(1'b1, ctrl_address(2), 32'h0000_0300, 1'b0, 32'h0, "a CTRL_2 write that disables with its width");
+    access_then_status(1'b1, ring_base_address(5), 32'h4000_0000, 1'b0, 32'h0, "a write of RING_BASE_5 while disabled");
+    access_then_status(1'b1, ring_size_address(5), 32'h0000_8000, 1'b0, 32'h0, "a write of RING_SIZE_5 while disabled");
+    access_then_status(1'b1, ctrl_address(5), 32'h0000_0201, 1'b0, 32'h0, "a CTRL_5 write that enables with a new width");
+    accepted += 11;
+    $display("CHECK refused accesses: %0d of every kind set STATUS bit 2, read in the next cycle, and %0d accepted ones of the same registers leave it clear",
+             refused_count, accepted);
+
+    // bits 0 and 1 beside bit 2: an error response, a core reset, then the
+    // write-one-to-clear of each bit alone
+    refused_then_status(1'b0, 12'h008, 32'h0, 32'h4, "a read of unlisted 008");
+    apb_write(ctrl_address(2), 32'h0000_0300);
+    apb_write(ctrl_address(5), 32'h0000_0200);
+    slverr_countdown = 0;
+    configure_ring(0, RING_REGION, 64'h10000, 1);
+    wait_for_crossing();
+    to_send[0].push_back(make_picture(1, 1, CONTENT_GRADIENT));
+    reader_on = 1;
+    wait_for_pictures(20000);
+    pause_reader();
+    tries = 0;
+    do begin
+      apb_read(12'h004, value);
+      tries++;
+    end while (value[1] !== 1'b1 && tries < 50);
+    if (responses_not_okay == 0) fail("no response was given as SLVERR");
+    if (value !== 32'h6) fail($sformatf("STATUS reads %08h after a SLVERR response with bit 2 set, expected 00000006", value));
+    apb_write(ctrl_address(0), 32'h0000_0100);
+    wait_for_crossing();
+    core_reset_pulse();
+    wait_for_crossing();
+    wait_for_crossing();
+    apb_expect(12'h004, 32'h7, "STATUS after a core reset with bits 1 and 2 set");
+    status_write_then_read(32'h0, 32'h7);
+    status_write_then_read(32'hFFFF_FFF8, 32'h7);
+    requests.delete();
+    requests.push_back(make_request(1'b1, rd_ptr_address(3), 32'hFFFF_FFFF));
+    requests.push_back(make_request(1'b1, ctrl_address(4), 32'h0000_0104));
+    requests.push_back(make_request(1'b1, ring_base_address(4), 32'hFFFF_FFFF));
+    requests.push_back(make_request(1'b0, 12'h004, 32'hFFFF_FFFF));
+    apb_chain(requests, responses);
+    if (responses[3].read_data !== 32'h7)
+      fail($sformatf("STATUS reads %08h after writes with bit 2 set to other registers, expected 00000007", responses[3].read_data));
+    status_write_then_read(32'h4, 32'h3);
+    refused_then_status(1'b1, 12'h000, 32'h0, 32'h7, "a write of ID with bits 0 and 1 set");
+    status_write_then_read(32'h3, 32'h4);
+    status_write_then_read(32'h1, 32'h4);
+    status_write_then_read(32'h2, 32'h4);
+    status_write_then_read(32'h4, 32'h0);
+    $display("CHECK STATUS write: 1 in bit 2 clears it alone and 0 leaves it, bits 0 and 1 set and cleared apart from bit 2");
+
+    // a long run of accepted accesses
+    refused_before = refused_ends;
+    accepted = 0;
+    for (int i = 0; i < 7; i++) hits[i] = '{0, 0};
+    while (accepted < 1200) begin
+      accepted_chain($urandom_range(1, 8), requests);
+      foreach (requests[i]) begin
+        int kind;
+        kind = requests[i].address == 12'h000 ? 0 : requests[i].address == 12'h004 ? 1 : 2 + int'(requests[i].address[4:2]);
+        hits[kind][requests[i].write]++;
+      end
+      apb_chain(requests, responses);
+      accepted += requests.size();
+      repeat ($urandom_range(0, 2)) @(posedge apb_clk);
+    end
+    if (refused_ends != refused_before)
+      fail($sformatf("%0d of %0d accesses meant to be accepted gave PSLVERR", refused_ends - refused_before, accepted));
+    for (int i = 0; i < 7; i++)
+      if (hits[i][0] == 0 || (hits[i][1] == 0 && i != 0 && i != 6))
+        fail($sformatf("%s never read or written in the accepted run", kind_names[i]));
+    apb_expect(12'h004, 32'h0, "STATUS after a run of accepted accesses");
+    $display("CHECK accepted accesses: %0d to every register, none refused and bit 2 never set", accepted);
+
+    // core reset in APB traffic keeps bit 2, and accesses at its release
+    refused_then_status(1'b1, wr_ptr_address(1), 32'h0, 32'h4, "a write of WR_PTR_1");
+    start_traffic();
+    repeat ($urandom_range(10, 30)) @(posedge apb_clk);
+    core_reset_pulse();
+    repeat ($urandom_range(5, 20)) @(posedge apb_clk);
+    stop_traffic();
+    wait_for_crossing();
+    apb_expect(12'h004, 32'h5, "STATUS after a core reset in APB traffic");
+    status_write_then_read(32'h1, 32'h4);
+    core_reset_pulse();
+    access_then_status(1'b0, 12'h000, 32'h0, 1'b0, 32'h5, "a read of ID at the core reset's release", 1'b1);
+    status_write_then_read(32'h5, 32'h0);
+    core_reset_pulse();
+    access_then_status(1'b0, 12'h000, 32'h0, 1'b0, 32'h1, "a read of ID at the core reset's release", 1'b1);
+    status_write_then_read(32'h1, 32'h0);
+    core_reset_pulse();
+    access_then_status(1'b0, 12'h00C, 32'h0, 1'b1, 32'h5, "a read of unlisted 00C at the core reset's release", 1'b1);
+    status_write_then_read(32'h1, 32'h4);
+    wait_for_crossing();
+
+    // TAP reset keeps it, and accesses at its release
+    tap_reset_pulse();
+    access_then_status(1'b0, 12'h000, 32'h0, 1'b0, 32'h4, "a read of ID at the TAP reset's release", 1'b1);
+    status_write_then_read(32'h4, 32'h0);
+    tap_reset_pulse();
+    access_then_status(1'b1, 12'h000, 32'h0, 1'b1, 32'h4, "a write of ID at the TAP reset's release", 1'b1);
+
+    // APB reset in APB traffic clears it
+    for (int round = 0; round < 3; round++) begin
+      refused_then_status(1'b1, wr_ptr_address(round), 32'h0, 32'h4, $sformatf("a write of WR_PTR_%0d", round));
+      start_traffic();
+      repeat ($urandom_range(10, 30)) @(posedge apb_clk);
+      @(posedge apb_psel);
+      #($urandom_range(0, 9999) / 1000.0) apb_rst_n = 1'b0;
+      repeat ($urandom_range(2, 5)) @(posedge apb_clk);
+      #($urandom_range(0, 4999) / 1000.0) apb_rst_n = 1'b1;
+      repeat ($urandom_range(10, 30)) @(posedge apb_clk);
+      stop_traffic();
+      apb_expect(12'h004, 32'h0, $sformatf("STATUS after APB reset %0d in APB traffic", round + 1));
+    end
+    if (traffic_held == 0) fail("no access of the APB traffic was held across an APB reset");
+    $display("CHECK resets: core and TAP resets keep bit 2 and the APB reset clears it, accesses at each release, %0d accesses in traffic around them, %0d held across an APB reset",
+             traffic_accesses, traffic_held);
+
+    // accesses held across the APB reset's release, and begun at it
+    refused_then_status(1'b1, 12'h000, 32'h0, 32'h4, "a write of ID");
+    held = 0;
+    for (int i = 0; i < 3; i++) begin
+      real release_ns;
+      release_ns = i == 0 ? 0.2 : i == 1 ? 2.5 : 4.8;
+      access_across_apb_reset(make_request(1'b0, 12'h000, 32'h0), 1'b0, release_ns, 1'b0, ID_VALUE, 32'h0,
+                              "a read of ID held across the APB reset");
+      access_across_apb_reset(make_request(1'b0, 12'h010, 32'h0), 1'b0, release_ns, 1'b1, 32'h0, 32'h4,
+                              "a read of unlisted 010 held across the APB reset");
+      held += 2;
+    end
+    access_across_apb_reset(make_request(1'b1, wr_ptr_address(6), 32'h40), 1'b1, 1.7, 1'b1, 32'h0, 32'h4,
+                            "a write of WR_PTR_6 begun in the APB reset");
+    access_across_apb_reset(make_request(1'b0, ctrl_address(3), 32'h0), 1'b1, 3.3, 1'b0, 32'h0, 32'h0,
+                            "a read of CTRL_3 begun in the APB reset");
+    held += 2;
+    @(posedge apb_clk);
+    #1.0 apb_rst_n = 1'b0;
+    repeat (3) @(posedge apb_clk);
+    #1.2 apb_rst_n = 1'b1;
+    access_then_status(1'b0, 12'hFFC, 32'h0, 1'b1, 32'h4, "a read of unlisted FFC at the APB reset's release", 1'b1);
+    @(posedge apb_clk);
+    #3.9 apb_rst_n = 1'b0;
+    repeat (3) @(posedge apb_clk);
+    #0.6 apb_rst_n = 1'b1;
+    access_then_status(1'b0, 12'h000, 32'h0, 1'b0, 32'h0, "a read of ID at the APB reset's release", 1'b1);
+    if (error_without_ready == 0) fail("no access phase had PSLVERR high with PREADY low");
+    $display("CHECK held access: %0d accesses held across the APB reset's release and 2 begun at it, %0d edges with PSLVERR high and PREADY low, bit 2 set only at an access's end",
+             held, error_without_ready);
+    $display("CHECK STATUS bit 2: %0d STATUS reads compared with the model, %0d refused accesses", status_reads_checked, refused_ends);
+  endtask
+
   task automatic start_partition(int p);
     fork
       tile_source(p);
@@ -1935,6 +2503,7 @@
       "shapes": run_shapes();
       "registers": run_registers();
       "bank_hammer": run_bank_hammer();
+      "refused_access": run_refused_access();
       default: fail($sformatf("no run named %s", test_name));
     endcase
     for (int p = 0; p < PARTS; p++) search_percent[p] = 0;
