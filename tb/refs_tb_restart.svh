// Runs of the ring restarts: WR_PTR after a disable or an APB reset, and the beats around a held grant.
// Included in refs_tb's module body.

//----------------------------------------------------------------------------
// WR_PTR readers

bit poll_on    [PARTS];
bit poll_busy  [PARTS];
int polls_zero [PARTS];
int polls_new  [PARTS];

// Reads WR_PTR every `gap_ns`, or with one idle APB cycle between reads for
// a gap of 0, and counts the reads of 0 while restarting and the reads of the next ring. The
// first failing read ends it, so that a later failure of the run still shows.
task automatic poll_wr_ptr(int p, realtime gap_ns);
  logic [31:0] value;
  int errors_before;
  poll_busy[p] = 1'b1;
  while (poll_on[p]) begin
    errors_before = errors;
    apb_read(wr_ptr_address(p), value);
    check_wr_ptr(p, longint'(value), apb_setup_at);
    if (errors != errors_before) break;
    if (wr_ptr_restarting[p] && value == 0) polls_zero[p]++;
    if (!wr_ptr_restarting[p] && value != 0) polls_new[p]++;
    if (gap_ns > 0.0) #(gap_ns);
    else @(posedge apb_clk);
  end
  poll_busy[p] = 1'b0;
endtask

task automatic start_poll(int p, realtime gap_ns);
  poll_on[p] = 1'b1;
  fork
    poll_wr_ptr(p, gap_ns);
  join_none
endtask

task automatic stop_poll(int p);
  poll_on[p] = 1'b0;
  while (poll_busy[p]) @(posedge apb_clk);
endtask

//----------------------------------------------------------------------------
// Restart follower
// Every beat that continues the partition's ring stays in the bench's model
// of it. The first beat that does not moves the model and the reader to the
// ring set up next, where it must be at offset 0. Unlike follow_to_next_ring
// this also follows a restart into the same ring. A beat off the old ring
// before the enable is taken fails at once.

bit restart_enabled [PARTS];

task automatic follow_restart(int p, longint base, longint size);
  next_ring_base[p] = base;
  next_ring_size[p] = size;
  next_ring_address[p] = -1;
  next_ring_waiting[p] = 1;
  fork
    begin
      while (next_ring_waiting[p] != 0) begin
        @(posedge core_clk);
        #(0.4 * core_period_ns);
        if (axi_awvalid === 1'b1 && int'(axi_awid) == p && longint'(axi_awaddr) != axi_ring_base[p] + issued_offset[p]) begin
          if (restart_enabled[p]) begin
            enter_next_ring(p);
          end else begin
            fail($sformatf("partition %0d offers a beat at %08h before software has enabled a ring again (the old ring's next beat was at %08h)",
                           p, axi_awaddr, axi_ring_base[p] + issued_offset[p]));
            next_ring_address[p] = longint'(axi_awaddr);
            next_ring_waiting[p] = 0;
          end
        end
      end
    end
  join_none
endtask

// First beat checked, then the reader takes the new ring at once, since
// WR_PTR may show no offset of the old one
task automatic finish_move(int p, string what);
  if (next_ring_address[p] < 0) return;
  if (next_ring_address[p] != next_ring_base[p])
    fail($sformatf("%s: first beat of partition %0d after the restart at %08h, expected %08h (offset 0 of the ring set up last)",
                   what, p, next_ring_address[p], next_ring_base[p]));
  if (errors != 0) return;
  reader_live[p] = 1;
  wait_for_pictures(60000);
endtask

// Beats of partition p in ring_beats from `first` on that continue the ring
// at `base` from `offset`, and the cycle of the last of them
function automatic int continued_beats(int p, int first, longint base, longint size, longint offset, output longint last_at);
  int count;
  count = 0;
  last_at = -1;
  for (int i = first; i < ring_beats.size(); i++) begin
    if (ring_beats[i].id != p) continue;
    if (ring_beats[i].address != base + (offset + 64 * count) % size) break;
    count++;
    last_at = ring_beats[i].at;
  end
  return count;
endfunction

// A ring's five writes in software's order, the first one leaving the
// partition disabled with the new width
function automatic void push_ring_setup(int p, longint base, longint size, int width_tiles, bit width_first,
                                        ref apb_request_t requests[$]);
  if (width_first) requests.push_back(make_request(1'b1, ctrl_address(p), 32'((width_tiles % 256) << 8)));
  requests.push_back(make_request(1'b1, ring_base_address(p), 32'(base)));
  requests.push_back(make_request(1'b1, ring_size_address(p), 32'(size)));
  requests.push_back(make_request(1'b1, rd_ptr_address(p), 32'h0));
  requests.push_back(make_request(1'b1, ctrl_address(p), 32'((width_tiles % 256) << 8) | 32'd1));
endfunction

// Disable and a WR_PTR read in the next access, which must already give 0
task automatic disable_and_read(int p, logic [31:0] ctrl);
  apb_request_t requests[$];
  apb_response_t responses[$];
  requests.push_back(make_request(1'b1, ctrl_address(p), ctrl));
  requests.push_back(make_request(1'b0, wr_ptr_address(p), 32'h0));
  apb_chain(requests, responses);
  wr_ptr_restarting[p] = 1'b1;
  if (responses[1].read_data !== 32'h0)
    fail($sformatf("WR_PTR_%0d reads %08h in the access right after the disable, expected 0", p, responses[1].read_data));
endtask

// APB reset for 3 APB cycles. Every partition restarts, and those that are
// not followed may write no beat once the reset has crossed.
task automatic apb_reset_restart(int followed, output longint fall_cycle);
  realtime released;
  @(posedge apb_clk);
  #1.0 apb_rst_n = 1'b0;
  fall_cycle = cycle;
  for (int q = 0; q < PARTS; q++) begin
    wr_ptr_restarting[q] = 1'b1;
    if (q != followed) begin
      axi_ring_open[q] = 0;
      axi_ring_close_time[q] = 1.0e12;
    end
  end
  repeat (3) @(posedge apb_clk);
  #1.2 apb_rst_n = 1'b1;
  released = $realtime;
  for (int q = 0; q < PARTS; q++)
    if (q != followed) axi_ring_close_time[q] = released + 16.0 * core_period_ns + 8.0 * APB_PERIOD_NS;
endtask

// The bench's model of an idle partition's new ring, ahead of its writes
function automatic void open_idle_ring(int q, longint base, longint size);
  restart_ring_model(q, base, size);
  axi_ring_open[q] = 1;
endfunction

function automatic longint idle_ring_base(int q, int round);
  return RING_REGION + q * RING_STRIDE + 64'h80000 * (round % 2);
endfunction

//----------------------------------------------------------------------------
// Partition 5 moved to a new ring while the first beats of the old one are
// still unanswered, 1,500 to 1,600 cycles late. WR_PTR_5 is read every 80 ns
// from the disable on.

task automatic run_ring_move_wr_ptr();
  int p;
  int first;
  int old_beats;
  longint old_base;
  longint old_size;
  longint old_offset;
  longint start;
  longint last_old;
  apb_request_t requests[$];
  apb_response_t responses[$];
  string what;
  p = 5;
  what = "ring_move_wr_ptr";
  b_delay_min = 1500;
  b_delay_max = 1600;
  configure_ring(p, 64'h1500_0000, 64'h8000, 1);
  wait_for_crossing();
  for (int i = 0; i < 5; i++) to_send[p].push_back(make_picture(1, 2, CONTENT_GRADIENT));
  reader_on = 1;
  wait_for_beats(p, 20, 20000);
  hold_reader(p);
  if (committed_offset[p] != 0 || outstanding[p] == 0)
    fail($sformatf("%s: %0d beats answered and %0d unanswered at the disable, expected none answered", what,
                   (committed_offset[p] / 64), outstanding[p]));
  $display("partition %0d disabled at offset %0h with %0d beats unanswered", p, issued_offset[p], outstanding[p]);
  old_base = axi_ring_base[p];
  old_size = axi_ring_size[p];
  old_offset = issued_offset[p];
  first = ring_beats.size();
  ring_beats_on = 1'b1;
  start = cycle;

  // disable, and 90 ns later the new ring
  disable_and_read(p, 32'h0000_0100);
  start_poll(p, 80.0);
  #80.0;
  follow_restart(p, 64'h7020_0000, 64'h2000);
  push_ring_setup(p, 64'h7020_0000, 64'h2000, 1, 1'b0, requests);
  apb_chain(requests, responses);
  restart_enabled[p] = 1'b1;
  wait_for_next_ring(p, 20000, what);
  finish_move(p, what);
  stop_poll(p);
  ring_beats_on = 1'b0;

  // the old ring's beats all left within the disable's crossing
  old_beats = continued_beats(p, first, old_base, old_size, old_offset, last_old);
  if (old_beats > 0 && last_old > start + 64)
    fail($sformatf("%s: partition %0d wrote its old ring at cycle %0d, %0d cycles after the disable", what, p, last_old, last_old - start));
  if (polls_zero[p] == 0 || polls_new[p] == 0)
    fail($sformatf("%s: WR_PTR_%0d read 0 before the new ring %0d times and an offset of it %0d times, expected some of each",
                   what, p, polls_zero[p], polls_new[p]));
  if (errors == 0)
    $display("CHECK ring_move_wr_ptr: partition %0d moved from %08h to %08h with %0d old beats after the disable, WR_PTR_%0d 0 at %0d reads before the new ring's answers and a committed offset of it at %0d, %0d pictures whole",
             p, old_base, next_ring_base[p], old_beats, p, polls_zero[p], polls_new[p], pictures_checked[p]);
endtask

//----------------------------------------------------------------------------
// APB reset while partitions 0, 3 and 6 stream and writes are answered
// 1,500 to 1,600 cycles late. Every ring is set up again at once, and the
// WR_PTR of each streaming partition is read every 80 ns.

task automatic run_apb_reset_wr_ptr();
  int streams [3] = '{0, 3, 6};
  int first;
  int old_beats;
  longint old_base [PARTS];
  longint old_size [PARTS];
  longint old_offset [PARTS];
  longint fall_cycle;
  longint last_old;
  bit streaming [PARTS];
  apb_request_t requests[$];
  apb_response_t responses[$];
  b_delay_min = 1500;
  b_delay_max = 1600;
  for (int q = 0; q < PARTS; q++) begin
    configure_ring(q, RING_REGION + q * RING_STRIDE, 64'h8000, 1);
    streaming[q] = 1'b0;
  end
  foreach (streams[i]) streaming[streams[i]] = 1'b1;
  wait_for_crossing();
  foreach (streams[i])
    for (int k = 0; k < 4; k++) to_send[streams[i]].push_back(make_picture(1, 2, CONTENT_GRADIENT));
  reader_on = 1;
  wait_for_beats(0, 20, 20000);
  pause_reader();
  foreach (streams[i]) begin
    int q;
    q = streams[i];
    reader_live[q] = 0;
    old_base[q] = axi_ring_base[q];
    old_size[q] = axi_ring_size[q];
    old_offset[q] = issued_offset[q];
    if (outstanding[q] == 0) fail($sformatf("apb_reset_wr_ptr: no beat of partition %0d unanswered at the APB reset", q));
  end
  $display("APB reset with %0d, %0d and %0d beats of partitions 0, 3 and 6 unanswered", outstanding[0], outstanding[3], outstanding[6]);
  first = ring_beats.size();
  ring_beats_on = 1'b1;

  // reset, then every ring set up again at once
  apb_reset_restart(-1, fall_cycle);
  foreach (streams[i]) begin
    axi_ring_open[streams[i]] = 1;
    axi_ring_close_time[streams[i]] = 0;
  end
  for (int q = 0; q < PARTS; q++) begin
    longint base;
    base = 64'h6000_0000 + q * RING_STRIDE;
    if (streaming[q]) follow_restart(q, base, 64'h8000);
    else open_idle_ring(q, base, 64'h8000);
    push_ring_setup(q, base, 64'h8000, 1, 1'b1, requests);
  end
  apb_chain(requests, responses);
  foreach (streams[i]) begin
    restart_enabled[streams[i]] = 1'b1;
    start_poll(streams[i], 80.0);
  end
  reader_on = 1;
  foreach (streams[i]) wait_for_next_ring(streams[i], 20000, $sformatf("apb_reset_wr_ptr, partition %0d", streams[i]));
  foreach (streams[i]) begin
    int q;
    q = streams[i];
    if (next_ring_address[q] >= 0 && next_ring_address[q] != next_ring_base[q])
      fail($sformatf("apb_reset_wr_ptr: first beat of partition %0d after the APB reset at %08h, expected %08h (offset 0 of its new ring)",
                     q, next_ring_address[q], next_ring_base[q]));
    if (errors == 0) reader_live[q] = 1;
  end
  if (errors == 0) wait_for_pictures(60000);
  foreach (streams[i]) stop_poll(streams[i]);
  ring_beats_on = 1'b0;

  foreach (streams[i]) begin
    int q;
    q = streams[i];
    old_beats = continued_beats(q, first, old_base[q], old_size[q], old_offset[q], last_old);
    if (old_beats > 0 && last_old > fall_cycle + 80)
      fail($sformatf("apb_reset_wr_ptr: partition %0d wrote its old ring at cycle %0d, %0d cycles after the APB reset fell",
                     q, last_old, last_old - fall_cycle));
    if (polls_zero[q] == 0 || polls_new[q] == 0)
      fail($sformatf("apb_reset_wr_ptr: WR_PTR_%0d read 0 before the new ring %0d times and an offset of it %0d times, expected some of each",
                     q, polls_zero[q], polls_new[q]));
    if (errors == 0)
      $display("CHECK apb_reset_wr_ptr: partition %0d from %08h to %08h, %0d old beats after the reset, WR_PTR_%0d 0 at %0d reads before the new ring's answers and a committed offset of it at %0d",
               q, old_base[q], next_ring_base[q], old_beats, q, polls_zero[q], polls_new[q]);
  end
endtask

//----------------------------------------------------------------------------
// Partition 2 enabled again only to change its width, by CTRL_2 writes of
// 0x0200, 0x0400 and 0x0401 while its next beat waits at the grant behind a
// stalled fabric. The ring starts again at offset 0 once the waiting beats
// are answered.

task automatic run_width_change_wr_ptr();
  int p;
  int first;
  int old_beats;
  longint base;
  longint size;
  longint held_offset;
  longint release_cycle;
  longint last_old;
  apb_request_t requests[$];
  apb_response_t responses[$];
  string what;
  p = 2;
  what = "width_change_wr_ptr";
  base = RING_REGION + p * RING_STRIDE;
  size = 64'h10000;
  b_delay_min = 150;
  b_delay_max = 250;
  configure_ring(p, base, size, 2);
  wait_for_crossing();
  to_send[p].push_back(make_picture(2, 1, CONTENT_NOISE));
  reader_on = 1;
  wait_for_beats(p, 48, 20000);
  stall_behind_port(p);
  hold_reader(p);
  held_offset = issued_offset[p];
  $display("partition %0d held at offset %0h, %0h committed", p, held_offset, committed_offset[p]);
  if (committed_offset[p] == 0) fail($sformatf("%s: no beat of partition %0d answered before the disable", what, p));
  first = ring_beats.size();
  ring_beats_on = 1'b1;

  // width 4 while disabled, then enabled again
  requests.push_back(make_request(1'b1, ctrl_address(p), 32'h0000_0200));
  requests.push_back(make_request(1'b1, ctrl_address(p), 32'h0000_0400));
  requests.push_back(make_request(1'b1, ctrl_address(p), 32'h0000_0401));
  requests.push_back(make_request(1'b0, wr_ptr_address(p), 32'h0));
  requests.push_back(make_request(1'b0, rd_ptr_address(p), 32'h0));
  apb_chain(requests, responses);
  wr_ptr_restarting[p] = 1'b1;
  if (responses[3].read_data !== 32'h0)
    fail($sformatf("%s: WR_PTR_%0d reads %08h right after the disable and the enable with a new width, expected 0", what, p, responses[3].read_data));
  if (responses[4].read_data !== 32'h0)
    fail($sformatf("%s: RD_PTR_%0d reads %08h right after the disable, expected 0", what, p, responses[4].read_data));
  restart_enabled[p] = 1'b1;
  follow_restart(p, base, size);
  start_poll(p, 80.0);
  #80.0;
  to_send[p].push_back(make_picture(4, 1, CONTENT_GRADIENT));
  repeat (300) @(posedge core_clk);
  release_cycle = cycle;
  aw_ready_percent = 100;
  w_ready_percent = 100;
  wait_for_next_ring(p, 20000, what);
  finish_move(p, what);
  stop_poll(p);
  ring_beats_on = 1'b0;

  old_beats = continued_beats(p, first, base, size, held_offset, last_old);
  if (old_beats == 0 || old_beats > 3)
    fail($sformatf("%s: %0d beats continued the ring after the disable, expected the 2 or 3 held in the output stage and at the grant", what, old_beats));
  else if (last_old > release_cycle + 32)
    fail($sformatf("%s: the last of %0d held beats went out %0d cycles after the fabric was released", what, old_beats, last_old - release_cycle));
  if (polls_zero[p] == 0 || polls_new[p] == 0)
    fail($sformatf("%s: WR_PTR_%0d read 0 before the restarted ring %0d times and an offset of it %0d times, expected some of each",
                   what, p, polls_zero[p], polls_new[p]));
  if (errors == 0)
    $display("CHECK width_change_wr_ptr: width 2 to 4 behind a held grant at offset %0h, %0d held beats out, then offset 0, WR_PTR_%0d 0 at %0d reads and a new offset at %0d, %0d tiles decoded",
             held_offset, old_beats, p, polls_zero[p], polls_new[p], tiles_checked[p]);
endtask

//----------------------------------------------------------------------------
// APB reset while the stalled fabric holds partition 4's beat on the port,
// its next in the skid entry and the one after at the grant

// Streams noise into partition p's ring (0x14000000 for partition 4) and
// stalls the fabric with the beat at `stall_offset` or a little later on the
// port, 350 ns before returning. Returns that beat's offset.
task automatic hold_at_offset(int p, longint stall_offset, output longint port_offset);
  longint start;
  for (int q = 0; q < PARTS; q++) configure_ring(q, RING_REGION + q * RING_STRIDE, 64'h8000, 1);
  wait_for_crossing();
  for (int i = 0; i < 3; i++) to_send[p].push_back(make_picture(1, 2, CONTENT_NOISE));
  reader_on = 1;
  start = cycle;
  while (issued_offset[p] < stall_offset && cycle < start + 20000) @(posedge core_clk);
  aw_ready_percent = 0;
  w_ready_percent = 0;
  do begin
    @(posedge core_clk);
    #(0.4 * core_period_ns);
  end while (!(axi_awvalid === 1'b1 && int'(axi_awid) == p) && cycle < start + 20000);
  port_offset = issued_offset[p];
  if (axi_awvalid !== 1'b1 || port_offset < stall_offset || longint'(axi_awaddr) != axi_ring_base[p] + port_offset)
    fail($sformatf("partition %0d not held at offset %0h or later (offset %0h, port %08h)", p, stall_offset, port_offset, axi_awaddr));
  #350.0;
endtask

// Old beats after the reset: exactly the three held ones, in order from the
// port's, all out right after the fabric is released
function automatic void check_held_beats(int p, int first, longint port_offset, longint release_cycle, string what);
  int old_beats;
  longint last_old;
  old_beats = continued_beats(p, first, RING_REGION + p * RING_STRIDE, 64'h8000, port_offset, last_old);
  if (old_beats != 3)
    fail($sformatf("%s: %0d beats continued the old ring after the APB reset, expected the 3 held at the port, in the skid entry and at the grant",
                   what, old_beats));
  else if (last_old > release_cycle + 32)
    fail($sformatf("%s: the last held beat went out %0d cycles after the fabric was released", what, last_old - release_cycle));
endfunction

task automatic apb_reset_held_trial(longint new_size);
  int p;
  int first;
  longint port_offset;
  longint fall_cycle;
  longint release_cycle;
  apb_request_t requests[$];
  apb_response_t responses[$];
  string what;
  p = 4;
  what = $sformatf("apb_reset_held_grant, new ring of %0h", new_size);
  hold_at_offset(p, 64'hF80, port_offset);
  pause_reader();
  reader_live[p] = 0;
  first = ring_beats.size();
  ring_beats_on = 1'b1;
  apb_reset_restart(p, fall_cycle);
  follow_restart(p, 64'h3400_0000, new_size);
  repeat (4) @(posedge apb_clk);
  apb_expect(wr_ptr_address(p), 32'h0, $sformatf("WR_PTR_%0d right after the APB reset", p));
  #220.0;

  // every ring set up again, partition 4 first
  push_ring_setup(p, 64'h3400_0000, new_size, 1, 1'b1, requests);
  for (int q = 0; q < PARTS; q++)
    if (q != p) begin
      open_idle_ring(q, idle_ring_base(q, 1), 64'h8000);
      push_ring_setup(q, idle_ring_base(q, 1), 64'h8000, 1, 1'b1, requests);
    end
  apb_chain(requests, responses);
  restart_enabled[p] = 1'b1;
  start_poll(p, 80.0);
  reader_on = 1;
  #300.0;
  release_cycle = cycle;
  aw_ready_percent = 100;
  w_ready_percent = 100;
  wait_for_next_ring(p, 20000, what);
  finish_move(p, what);
  stop_poll(p);
  ring_beats_on = 1'b0;
  check_held_beats(p, first, port_offset, release_cycle, what);
  if (errors == 0)
    $display("CHECK apb_reset_held_grant: new ring %08h of %0h, held beats from offset %0h out, next beat at %08h, %0d pictures whole, WR_PTR_%0d 0 at %0d reads and a new offset at %0d",
             next_ring_base[p], new_size, port_offset, next_ring_address[p], pictures_checked[p], p, polls_zero[p], polls_new[p]);
endtask

// A new ring of 64 KB, then one of 4 KB, which the old offset is past.
// +held_size= picks one of them.
task automatic run_apb_reset_held_grant();
  longint sizes [2] = '{64'h10000, 64'h1000};
  longint only;
  if (!$value$plusargs("held_size=%h", only)) only = 0;
  foreach (sizes[i]) begin
    if (only != 0 && sizes[i] != only) continue;
    if (i > 0 && only == 0) restart_bench();
    apb_reset_held_trial(sizes[i]);
    if (errors != 0) return;
  end
endtask

//----------------------------------------------------------------------------
// The same held grant, but the fabric is released 0 to 80 ns after the APB
// reset ends, before software writes anything. Only the held beats may go
// out until a ring is set up and enabled again.

task automatic run_apb_reset_short_hold();
  int delays [8] = '{0, 5, 10, 15, 20, 30, 40, 80};
  int parts [8] = '{4, 2, 7, 0, 5, 1, 6, 3};
  foreach (delays[i]) begin
    int p;
    int first;
    longint port_offset;
    longint fall_cycle;
    longint release_cycle;
    apb_request_t requests[$];
    apb_response_t responses[$];
    string what;
    p = parts[i];
    what = $sformatf("apb_reset_short_hold, partition %0d released %0d ns after the reset", p, delays[i]);
    if (i > 0) restart_bench();
    hold_at_offset(p, 64'h800, port_offset);
    pause_reader();
    reader_live[p] = 0;
    first = ring_beats.size();
    ring_beats_on = 1'b1;
    apb_reset_restart(p, fall_cycle);
    follow_restart(p, -1, 64'h8000);
    #(delays[i] * 1.0);
    release_cycle = cycle;
    aw_ready_percent = 100;
    w_ready_percent = 100;
    repeat (4) @(posedge apb_clk);
    start_poll(p, 80.0);
    repeat (1000) @(posedge core_clk);
    if (beats_of(p, first) != 3)
      fail($sformatf("%s: %0d beats went out in 1000 cycles with no ring enabled, expected the 3 held ones", what, beats_of(p, first)));
    check_held_beats(p, first, port_offset, release_cycle, what);

    // a ring set up and enabled again
    next_ring_base[p] = 64'h3400_0000 + i * 64'h0010_0000;
    push_ring_setup(p, next_ring_base[p], 64'h8000, 1, 1'b1, requests);
    apb_chain(requests, responses);
    restart_enabled[p] = 1'b1;
    reader_on = 1;
    wait_for_next_ring(p, 20000, what);
    finish_move(p, what);
    stop_poll(p);
    ring_beats_on = 1'b0;
    if (errors == 0)
      $display("CHECK apb_reset_short_hold: partition %0d, fabric released %0d ns after the APB reset, 3 held beats from offset %0h and no other until the enable, next beat at %08h, WR_PTR_%0d 0 at %0d reads and a new offset at %0d",
               p, delays[i], port_offset, next_ring_address[p], p, polls_zero[p], polls_new[p]);
    if (errors != 0) return;
  end
endtask

//----------------------------------------------------------------------------
// Two or more moves of partition 1 in quick succession while the old ring's
// beats are answered 1,500 to 1,600 cycles late. No beat may go to the rings
// in between, and WR_PTR_1 shows 0 or the last ring's offsets.

// Moves through `targets`, the last one enabled with `width_tiles`, and
// then sends `pictures` of that width. With `reads`, WR_PTR is read after
// every disable, and the rings in between get other widths and RD_PTR off 0.
// `toggles` pairs of disable and enable of the old ring go first.
task automatic quick_moves(int p, longint targets[$], int width_tiles, int pictures, bit reads, int gap_ns, int toggles,
                           string what);
  int first;
  int old_beats;
  int width;
  longint old_base;
  longint old_size;
  longint old_offset;
  longint start;
  longint last_old;
  apb_request_t requests[$];
  apb_response_t responses[$];

  // Beats unanswered and the last picture begun, so that no picture starts
  // while a width in between may hold
  start = cycle;
  while ((outstanding[p] < 8 || to_send[p].size() != 0 || (tin_valid[p] === 1'b1 && tin_sop[p] === 1'b1)) && cycle < start + 20000)
    @(posedge core_clk);
  if (outstanding[p] < 8) fail($sformatf("%s: %0d beats of partition %0d unanswered before the moves, expected 8 or more", what, outstanding[p], p));
  input_open[p] = 0;
  hold_reader(p);
  old_base = axi_ring_base[p];
  old_size = axi_ring_size[p];
  old_offset = issued_offset[p];
  first = ring_beats.size();
  ring_beats_on = 1'b1;
  restart_enabled[p] = 1'b1;
  follow_restart(p, targets[targets.size() - 1], 64'h4000);
  start = cycle;
  width = apb_model.width[p];
  repeat (toggles) begin
    requests.push_back(make_request(1'b1, ctrl_address(p), 32'(width << 8)));
    requests.push_back(make_request(1'b1, ctrl_address(p), 32'(width << 8) | 32'd1));
  end
  foreach (targets[i]) begin
    requests.push_back(make_request(1'b1, ctrl_address(p), 32'(width << 8)));
    if (reads) requests.push_back(make_request(1'b0, wr_ptr_address(p), 32'h0));
    if (i == targets.size() - 1) width = width_tiles;
    else if (reads) width = 1 + (width % 3);
    requests.push_back(make_request(1'b1, ring_base_address(p), 32'(targets[i])));
    requests.push_back(make_request(1'b1, ring_size_address(p), 32'h4000));
    if (reads) requests.push_back(make_request(1'b1, rd_ptr_address(p), i == targets.size() - 1 ? 32'h0 : 32'h40 * (i + 1)));
    requests.push_back(make_request(1'b1, ctrl_address(p), 32'(width << 8) | 32'd1));
    if (gap_ns > 0 && i < targets.size() - 1) begin
      apb_chain(requests, responses);
      wr_ptr_restarting[p] = 1'b1;
      foreach (responses[k])
        if (requests[k].address == wr_ptr_address(p) && !requests[k].write) check_wr_ptr(p, longint'(responses[k].read_data), responses[k].setup_at);
      requests.delete();
      #(gap_ns * 1.0);
    end
  end
  apb_chain(requests, responses);
  wr_ptr_restarting[p] = 1'b1;
  foreach (responses[k])
    if (requests[k].address == wr_ptr_address(p) && !requests[k].write) check_wr_ptr(p, longint'(responses[k].read_data), responses[k].setup_at);
  start_poll(p, 0.0);
  wait_for_crossing();
  for (int i = 0; i < pictures; i++) to_send[p].push_back(make_picture(width_tiles, 1, CONTENT_GRADIENT));
  input_open[p] = 1;
  wait_for_next_ring(p, 20000, what);
  finish_move(p, what);
  stop_poll(p);
  ring_beats_on = 1'b0;

  old_beats = continued_beats(p, first, old_base, old_size, old_offset, last_old);
  if (old_beats > 0 && last_old > start + 80)
    fail($sformatf("%s: partition %0d wrote its old ring at cycle %0d, %0d cycles after the first disable", what, p, last_old, last_old - start));
  if (polls_zero[p] == 0 || polls_new[p] == 0)
    fail($sformatf("%s: WR_PTR_%0d read 0 before the last ring %0d times and an offset of it %0d times, expected some of each",
                   what, p, polls_zero[p], polls_new[p]));
  if (errors == 0)
    $display("CHECK ring_move_twice %s: %0d moves after %0d enable toggles from %08h to %08h, first beat at %08h, WR_PTR_%0d 0 at %0d reads and an offset of the last ring at %0d",
             what, targets.size(), toggles, old_base, targets[targets.size() - 1], next_ring_address[p], p, polls_zero[p], polls_new[p]);
  polls_zero[p] = 0;
  polls_new[p] = 0;
endtask

task automatic run_ring_move_twice();
  int p;
  longint targets[$];
  p = 1;
  b_delay_min = 1500;
  b_delay_max = 1600;
  configure_ring(p, 64'h1100_0000, 64'h4000, 1);
  wait_for_crossing();
  reader_on = 1;

  // two moves back to back
  for (int i = 0; i < 2; i++) to_send[p].push_back(make_picture(1, 2, CONTENT_GRADIENT));
  targets = '{64'h7100_0000, 64'h7110_0000};
  quick_moves(p, targets, 1, 2, 1'b0, 0, 0, "a, two moves back to back");
  if (errors != 0) return;

  // two moves 30 ns apart
  for (int i = 0; i < 2; i++) to_send[p].push_back(make_picture(1, 2, CONTENT_GRADIENT));
  targets = '{64'h7120_0000, 64'h7130_0000};
  quick_moves(p, targets, 1, 2, 1'b0, 30, 0, "b, two moves 30 ns apart");
  if (errors != 0) return;

  // four moves with width and RD_PTR writes between, ending at width 2
  for (int i = 0; i < 2; i++) to_send[p].push_back(make_picture(1, 2, CONTENT_GRADIENT));
  targets = '{64'h7140_0000, 64'h7150_0000, 64'h7160_0000, 64'h7170_0000};
  quick_moves(p, targets, 2, 2, 1'b1, 0, 0, "c, four moves with width and RD_PTR writes");
  if (errors != 0) return;

  // Nine disables and enables of the old ring back to back, then a move: ten
  // restarts in 220 ns, more than the restart epochs count, while the old
  // ring's answers are still due
  for (int i = 0; i < 2; i++) to_send[p].push_back(make_picture(2, 1, CONTENT_GRADIENT));
  targets = '{64'h7180_0000};
  quick_moves(p, targets, 2, 2, 1'b0, 0, 9, "d, a move after nine enable toggles");
endtask

function automatic void clear_restart_run_state();
  for (int p = 0; p < PARTS; p++) begin
    poll_on[p] = 1'b0;
    polls_zero[p] = 0;
    polls_new[p] = 0;
    restart_enabled[p] = 1'b0;
  end
endfunction

initial clear_restart_run_state();

task automatic run_restart_test(string name, output bit known);
  known = 1'b1;
  case (name)
    "ring_move_wr_ptr": run_ring_move_wr_ptr();
    "apb_reset_wr_ptr": run_apb_reset_wr_ptr();
    "width_change_wr_ptr": run_width_change_wr_ptr();
    "apb_reset_held_grant": run_apb_reset_held_grant();
    "apb_reset_short_hold": run_apb_reset_short_hold();
    "ring_move_twice": run_ring_move_twice();
    default: known = 1'b0;
  endcase
endtask
