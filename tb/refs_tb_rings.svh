// Runs of the rules of the rings: offsets, restarts, read pointer, width and round-robin.
// Included in refs_tb's module body.

//----------------------------------------------------------------------------
// AXI address handshakes as the fabric sees them

typedef struct {
  int     id;
  longint address;
  longint at;
} ring_beat_t;

ring_beat_t ring_beats[$];
bit ring_beats_on = 1'b0;

always @(posedge core_clk) begin
  if (ring_beats_on && core_rst_n && axi_awvalid === 1'b1 && axi_awready === 1'b1) begin
    ring_beat_t beat;
    beat.id = int'(axi_awid);
    beat.address = longint'(axi_awaddr);
    beat.at = cycle;
    ring_beats.push_back(beat);
  end
end

function automatic int beats_of(int p, int since);
  int count;
  count = 0;
  for (int i = since; i < ring_beats.size(); i++)
    if (ring_beats[i].id == p) count++;
  return count;
endfunction

//----------------------------------------------------------------------------
// Ring restarts
// Software moves a partition to a new ring while beats of the old one may
// still be on their way. The bench keeps the old ring's expectations for
// every address inside it, and the first address outside it moves the
// scoreboard and the reader to the new ring, where the beat must be at
// offset 0. Addresses are registered outputs, so they are read mid-cycle,
// before the edge of their handshake.

longint  next_ring_base [PARTS];
longint  next_ring_size [PARTS];
int      next_ring_waiting [PARTS];
longint  next_ring_address [PARTS];

function automatic bit inside_ring(int p, longint address);
  return address >= axi_ring_base[p] && address < axi_ring_base[p] + axi_ring_size[p];
endfunction

// Bench side of a ring that starts again at offset 0
function automatic void restart_ring_model(int p, longint base, longint size);
  commit_t start;
  axi_ring_base[p] = base;
  axi_ring_size[p] = size;
  issued_offset[p] = 0;
  committed_offset[p] = 0;
  wr_ptr_restarting[p] = 1'b0;
  commit_history[p].delete();
  start.at = $realtime;
  start.offset = 0;
  commit_history[p].push_back(start);
  reader_base[p] = base;
  reader_size[p] = size;
  read_offset[p] = 0;
  rd_ptr_written[p] = 0;
endfunction

function automatic void enter_next_ring(int p);
  if (outstanding[p] != 0)
    fail($sformatf("partition %0d offers its first beat to the new ring at %08h with %0d beats of the old ring unanswered",
                   p, axi_awaddr, outstanding[p]));
  consume_ring(p, committed_offset[p]);
  restart_ring_model(p, next_ring_base[p], next_ring_size[p]);
  next_ring_address[p] = longint'(axi_awaddr);
  next_ring_waiting[p] = 0;
endfunction

task automatic follow_to_next_ring(int p, longint base, longint size);
  next_ring_base[p] = base;
  next_ring_size[p] = size;
  next_ring_address[p] = -1;
  next_ring_waiting[p] = 1;
  fork
    begin
      while (next_ring_waiting[p] != 0) begin
        @(posedge core_clk);
        #(0.4 * core_period_ns);
        if (axi_awvalid === 1'b1 && int'(axi_awid) == p && !inside_ring(p, longint'(axi_awaddr))) enter_next_ring(p);
      end
    end
  join_none
endtask

// Returns once the first beat to the new ring is offered, or fails
task automatic wait_for_next_ring(int p, longint limit_cycles, string what);
  longint start;
  start = cycle;
  while (next_ring_waiting[p] != 0 && cycle < start + limit_cycles) @(posedge core_clk);
  if (next_ring_waiting[p] != 0) begin
    fail($sformatf("case %s: no beat of partition %0d to its new ring at %08h in %0d cycles after the enable (%0d beats unanswered)",
                   what, p, next_ring_base[p], limit_cycles, outstanding[p]));
    next_ring_waiting[p] = 0;
  end
endtask

task automatic hold_reader(int p);
  reader_live[p] = 0;
  @(posedge apb_clk);
  while (reader_busy != 0) @(posedge apb_clk);
endtask

task automatic wait_for_beats(int p, int count, longint limit_cycles);
  longint start;
  start = cycle;
  while (beats_written[p] < count && cycle < start + limit_cycles) @(posedge core_clk);
  if (beats_written[p] < count)
    fail($sformatf("partition %0d wrote %0d beats in %0d cycles, %0d needed to set up the run", p, beats_written[p], limit_cycles, count));
endtask

// Stops the fabric and waits until it holds the partition's next beat
// granted. A streaming partition fills a beat about every 64 cycles, so 300
// cycles after its first beat is offered both entries of the output stage
// are full and the next beat is granted.
task automatic stall_behind_port(int p);
  longint start;
  aw_ready_percent = 0;
  w_ready_percent = 0;
  start = cycle;
  do begin
    @(posedge core_clk);
    #(0.4 * core_period_ns);
  end while (!(axi_awvalid === 1'b1 && int'(axi_awid) == p) && cycle < start + 20000);
  if (axi_awvalid !== 1'b1) fail($sformatf("partition %0d offered no beat to the stalled fabric in 20000 cycles", p));
  repeat (300) @(posedge core_clk);
endtask

// Software's move to a new ring: a disable, then 80 ns later the new base
// and size, RD_PTR 0 and the enable with width 1, one write after the other
task automatic move_ring(int p, longint base, longint size);
  apb_write(ctrl_address(p), 32'h0000_0100);
  wr_ptr_restarting[p] = 1'b1;
  #80.0;
  follow_to_next_ring(p, base, size);
  apb_write(ring_base_address(p), 32'(base));
  apb_write(ring_size_address(p), 32'(size));
  apb_write(rd_ptr_address(p), 32'h0);
  apb_write(ctrl_address(p), 32'h0000_0101);
endtask

// First beat checked, then the reader takes the new ring at once, since
// WR_PTR may show no offset of the old ring after the disable
task automatic finish_restart(int p, string what);
  if (next_ring_address[p] < 0) return;
  if (next_ring_address[p] != next_ring_base[p])
    fail($sformatf("case %s: first beat of partition %0d after the enable at %08h, expected %08h (offset 0 of the new ring)",
                   what, p, next_ring_address[p], next_ring_base[p]));
  reader_live[p] = 1;
  wait_for_pictures(60000);
  hold_reader(p);
  $display("CHECK ring_restart case %s: partition %0d moved to %08h, first beat at %08h, %0d pictures and every WR_PTR_%0d read in the new ring",
           what, p, next_ring_base[p], next_ring_address[p], pictures_checked[p], p);
endtask

// (a) disable and move while the old beats are answered 1,500 cycles late,
// once into a ring larger than the old offset and once into a smaller one
task automatic restart_late_answers(int p, longint old_base, longint old_size, int beats, longint base, longint size);
  string what;
  what = $sformatf("a, %0d KB to %0d KB", old_size / 1024, size / 1024);
  b_delay_min = 1500;
  b_delay_max = 1500;
  configure_ring(p, old_base, old_size, 1);
  wait_for_crossing();
  for (int i = 0; i < 4; i++) to_send[p].push_back(make_picture(1, 2, CONTENT_GRADIENT));
  reader_on = 1;
  wait_for_beats(p, beats, 20000);
  hold_reader(p);
  $display("partition %0d disabled at offset %0h with %0d beats unanswered", p, issued_offset[p], outstanding[p]);
  if (outstanding[p] == 0) fail($sformatf("case %s: no beat unanswered at the disable", what));
  move_ring(p, base, size);
  wait_for_next_ring(p, 20000, what);
  finish_restart(p, what);
endtask

// (b) the same writes while the stalled fabric keeps the partition's next
// beat granted, released 100 to 300 cycles after the enable
task automatic restart_held_grant();
  string what;
  int p;
  p = 3;
  b_delay_min = 0;
  b_delay_max = 8;
  configure_ring(p, 64'h1300_0000, 64'h5000, 1);
  wait_for_crossing();
  for (int i = 0; i < 4; i++) to_send[p].push_back(make_picture(1, 2, CONTENT_GRADIENT));
  reader_on = 1;
  wait_for_beats(p, 40, 20000);
  stall_behind_port(p);
  hold_reader(p);
  what = "b, held grant";
  move_ring(p, 64'h7030_0000, 64'h2000);
  repeat ($urandom_range(100, 300)) @(posedge core_clk);
  aw_ready_percent = 100;
  w_ready_percent = 100;
  wait_for_next_ring(p, 20000, what);
  finish_restart(p, what);
endtask

// (c) an APB reset while writes are answered 1,500 cycles late, and the
// ring set up again as soon as the APB side is out of reset
task automatic restart_after_apb_reset();
  int p;
  p = 0;
  b_delay_min = 1500;
  b_delay_max = 1500;
  configure_ring(p, RING_REGION, 64'h8000, 1);
  wait_for_crossing();
  for (int i = 0; i < 4; i++) to_send[p].push_back(make_picture(1, 2, CONTENT_GRADIENT));
  reader_on = 1;
  wait_for_beats(p, 30, 20000);
  pause_reader();
  reader_live[p] = 0;
  $display("APB reset with %0d beats of partition %0d issued and %0d unanswered", beats_written[p], p, outstanding[p]);
  if (outstanding[p] == 0) fail("case c: no beat unanswered at the APB reset");
  @(posedge apb_clk);
  #1.0 apb_rst_n = 1'b0;
  wr_ptr_restarting[p] = 1'b1;
  repeat (3) @(posedge apb_clk);
  #1.2 apb_rst_n = 1'b1;
  repeat (4) @(posedge apb_clk);
  follow_to_next_ring(p, 64'h6000_0000, 64'h8000);
  apb_write(ring_base_address(p), 32'h6000_0000);
  apb_write(ring_size_address(p), 32'h0000_8000);
  apb_write(ctrl_address(p), 32'h0000_0101);
  reader_on = 1;
  wait_for_next_ring(p, 20000, "c, APB reset");
  finish_restart(p, "c, APB reset");
endtask

task automatic run_ring_restart();
  string which;
  if (!$value$plusargs("ring_case=%s", which)) which = "abc";
  for (int i = 0; i < which.len(); i++) begin
    case (which.getc(i))
      "a": begin
        restart_late_answers(7, 64'h1700_0000, 64'h5000, 30, 64'h7010_0000, 64'h2000);
        restart_late_answers(1, 64'h1100_0000, 64'h8000, 70, 64'h7110_0000, 64'h1000);
      end
      "b": restart_held_grant();
      "c": restart_after_apb_reset();
      default: fail($sformatf("no ring_restart case %s", which.substr(i, i)));
    endcase
  end
  b_delay_min = 0;
  b_delay_max = 0;
endtask

//----------------------------------------------------------------------------
// APB reset at the edge where the merge grants partition 6

task automatic run_ring_grant_reset();
  int p;
  bit found;
  longint expected;
  longint grant_offset;
  int first_beat;
  realtime released;
  longint reset_cycle;
  p = 6;
  aw_ready_percent = 35;
  w_ready_percent = 35;
  b_delay_max = 4;
  for (int q = 0; q < PARTS; q++) configure_ring(q, RING_REGION + q * RING_STRIDE, 64'h8000, 1);
  wait_for_crossing();
  for (int q = 0; q < PARTS; q++)
    for (int i = 0; i < 3; i++) to_send[q].push_back(make_picture(1, 2, CONTENT_GRADIENT));
  reader_on = 1;
  wait_for_beats(p, 20, 40000);
  pause_reader();

  // Behind a stalled fabric the port holds a beat of some partition X, the
  // skid entry one of X + 1 and the grant one of X + 2, every partition
  // having beats waiting. A single handshake at edge E moves the skid beat
  // to the port, the granted beat leaves at E + 1, and the grant takes
  // X + 3 at that edge. Handshakes one at a time bring partition 3 to the
  // port, and the APB reset falls between E and E + 1 of the next one.
  aw_ready_percent = 0;
  w_ready_percent = 0;
  repeat (600) @(posedge core_clk);
  found = 0;
  for (int i = 0; i < 64 && !found; i++) begin
    @(posedge core_clk);
    #(0.4 * core_period_ns);
    found = axi_awvalid === 1'b1 && int'(axi_awid) == p - 3 && outstanding[p] == 0 && issued_offset[p] != 0;
    aw_ready_percent = 100;
    w_ready_percent = 100;
    @(posedge core_clk);
    #(0.4 * core_period_ns);
    aw_ready_percent = 0;
    w_ready_percent = 0;
    @(posedge core_clk);
  end
  if (!found) begin
    fail($sformatf("partition %0d never reached the grant behind single handshakes", p));
    return;
  end

  #(0.4 * core_period_ns);
  apb_rst_n = 1'b0;
  reset_cycle = cycle;
  grant_offset = issued_offset[p];
  expected = axi_ring_base[p] + grant_offset;
  first_beat = ring_beats.size();
  ring_beats_on = 1'b1;
  $display("APB reset at cycle %0d, before the edge that grants partition %0d its beat at offset %0h", cycle, p, grant_offset);
  for (int q = 0; q < PARTS; q++) begin
    input_open[q] = 0;
    axi_ring_open[q] = 0;
    axi_ring_close_time[q] = 1.0e12;
  end
  repeat (10) @(posedge core_clk);
  aw_ready_percent = 35;
  w_ready_percent = 35;
  repeat (3) @(posedge apb_clk);
  #1.3 apb_rst_n = 1'b1;
  released = $realtime;
  for (int q = 0; q < PARTS; q++)
    axi_ring_close_time[q] = released + 16.0 * core_period_ns + 8.0 * APB_PERIOD_NS;

  // beats already granted complete, then nothing moves
  while ($realtime < axi_ring_close_time[0]) @(posedge core_clk);
  repeat (400) @(posedge core_clk);
  for (int q = 0; q < PARTS; q++)
    if (outstanding[q] != 0) fail($sformatf("partition %0d has %0d beats unanswered 400 cycles after the APB reset", q, outstanding[q]));
  if (beats_of(p, first_beat) == 0)
    fail($sformatf("the beat granted to partition %0d at the APB reset never went out", p));
  else begin
    ring_beat_t beat;
    foreach (ring_beats[i])
      if (i >= first_beat && ring_beats[i].id == p) begin
        beat = ring_beats[i];
        break;
      end
    if (beat.address != expected)
      fail($sformatf("the beat granted to partition %0d at the APB reset went to %08h, expected %08h (RING_BASE_%0d + %0h)",
                     p, beat.address, expected, p, grant_offset));
    if (beats_of(p, first_beat) != 1)
      fail($sformatf("partition %0d wrote %0d beats after the APB reset, only the granted one may go out", p, beats_of(p, first_beat)));
    $display("CHECK ring_grant_reset: APB reset at the edge of partition %0d's grant, its beat written to %08h (due at %08h) %0d cycles later, no beat after it",
             p, beat.address, expected, beat.at - reset_cycle);
  end
  ring_beats_on = 1'b0;
  for (int q = 0; q < PARTS; q++) begin
    apb_expect(wr_ptr_address(q), 32'h0, $sformatf("WR_PTR_%0d after the APB reset", q));
    consume_ring(q, committed_offset[q]);
  end

  // streams go on from offset 0 of new rings
  for (int q = 0; q < PARTS; q++) configure_ring(q, RING_REGION + q * RING_STRIDE + 64'h80000, 64'h8000, 1);
  wait_for_crossing();
  for (int q = 0; q < PARTS; q++) input_open[q] = 1;
  reader_on = 1;
  wait_for_pictures(60000);
  $display("CHECK ring_grant_reset: every WR_PTR 0 once the APB reset settled, streams whole in the new rings");
endtask

//----------------------------------------------------------------------------
// Disable with the read pointer off 0, then a new width

// Coded beats of a picture: its tile records end to end, in whole beats
function automatic int picture_beats(picture pic);
  int words;
  words = 0;
  for (int tile = 0; tile < pic.tile_count(); tile++) begin
    word_t record[$];
    encode_tile(pic, tile / pic.tiles_wide(), tile % pic.tiles_wide(), 0, lanes_seen == 0 ? 4 : lanes_seen, record);
    words += record.size();
  end
  return (words + 7) / 8;
endfunction

task automatic run_ring_disable_rd_ptr();
  int p;
  int total;
  int target;
  int tries;
  logic [31:0] value;
  p = 3;
  configure_ring(p, RING_REGION + p * RING_STRIDE, 64'h1000, 1);
  wait_for_crossing();
  to_send[p].push_back(make_picture(1, 1, CONTENT_GRADIENT));
  reader_on = 1;
  wait_for_pictures(20000);

  // Pictures whose beats end the stream at offset 0x40 after a wrap. The
  // last one must fit exactly, so the target moves on by a ring when none
  // does.
  total = beats_written[p];
  target = 65;
  tries = 0;
  for (int i = 0; i < 4000 && total != target; i++) begin
    picture pic;
    int beats;
    pic = make_picture(1, $urandom_range(1, 2), $urandom_range(0, 1) == 0 ? CONTENT_GRADIENT : CONTENT_WHITE);
    beats = picture_beats(pic);
    tries++;
    if (beats == target - total || beats + 24 <= target - total) begin
      to_send[p].push_back(pic);
      total += beats;
      tries = 0;
    end else if (tries > 100) begin
      target += 64;
      tries = 0;
    end
  end
  if (total != target) begin
    fail($sformatf("no set of pictures found that ends ring %0d at offset 0x40 (%0d beats of %0d)", p, total, target));
    return;
  end
  $display("%0d pictures queued for %0d beats in all", to_send[p].size(), total);
  wait_for_pictures(60000);
  wait_for_crossing();
  hold_reader(p);
  apb_expect(wr_ptr_address(p), 32'h40, $sformatf("WR_PTR_%0d with the stream stopped", p));
  apb_expect(rd_ptr_address(p), 32'h40, $sformatf("RD_PTR_%0d with every beat read", p));

  // disable, four crossing times, enable with a width of 2
  apb_write(ctrl_address(p), 32'h0000_0100);
  restart_ring_model(p, axi_ring_base[p], axi_ring_size[p]);
  repeat (4) wait_for_crossing();
  apb_read(wr_ptr_address(p), value);
  if (value !== 32'h0) fail($sformatf("WR_PTR_%0d reads %08h after the disable, expected 0", p, value));
  apb_read(rd_ptr_address(p), value);
  if (value !== 32'h0) fail($sformatf("RD_PTR_%0d reads %08h after the disable, expected 0 with WR_PTR_%0d", p, value, p));
  apb_write(ctrl_address(p), 32'h0000_0201);
  wait_for_crossing();
  ring_beats_on = 1'b1;
  to_send[p].push_back(make_picture(2, 2, CONTENT_GRADIENT));
  reader_live[p] = 1;
  wait_for_pictures(40000);
  if (beats_of(p, 0) == 0) fail($sformatf("partition %0d wrote no beat after the enable", p));
  else if (ring_beats[0].address != axi_ring_base[p])
    fail($sformatf("first beat after the enable at %08h, expected %08h", ring_beats[0].address, axi_ring_base[p]));
  else
    $display("CHECK ring_disable_rd_ptr: disable at WR_PTR = RD_PTR = 0x40 of a 4 KB ring, both read 0 after it, a 2-wide picture of %0d beats written from %08h",
             beats_of(p, 0), ring_beats[0].address);
  ring_beats_on = 1'b0;
endtask

//----------------------------------------------------------------------------
// A width written while the stalled fabric holds the partition's grant

task automatic run_width_held_grant();
  int p;
  int sop_blocks;
  longint since;
  p = 5;
  configure_ring(p, RING_REGION + p * RING_STRIDE, 64'h10000, 2);
  wait_for_crossing();
  to_send[p].push_back(make_picture(2, 1, CONTENT_GRADIENT));
  reader_on = 1;
  stall_behind_port(p);
  hold_reader(p);

  // width 4 while disabled behind the held grant, picture 80 ns later
  apb_write(ctrl_address(p), 32'h0000_0200);
  apb_write(ctrl_address(p), 32'h0000_0400);
  #80.0;
  sop_blocks = 128;
  to_send[p].push_back(make_picture(4, 1, CONTENT_GRADIENT));

  // the fabric is released once the picture's input has stopped or ended
  since = cycle;
  while (blocks_accepted[p] <= sop_blocks && cycle < since + 5000) @(posedge core_clk);
  since = cycle;
  while (blocks_accepted[p] < sop_blocks + 256 && cycle < since + 600) begin
    int last;
    last = blocks_accepted[p];
    @(posedge core_clk);
    if (blocks_accepted[p] != last) since = cycle;
  end
  if (blocks_accepted[p] == sop_blocks) fail("the 4-wide picture's first block was not taken behind the stalled fabric");
  if (beats_written[p] != 0) fail($sformatf("partition %0d wrote %0d beats before the fabric was released", p, beats_written[p]));
  $display("fabric released with %0d blocks of the 4-wide picture in", blocks_accepted[p] - sop_blocks);
  aw_ready_percent = 100;
  w_ready_percent = 100;

  // The old beats go out and are answered, then the ring starts at 0. RD_PTR
  // is written although the disable clears it, so that this run judges the
  // width alone.
  since = cycle;
  while ((outstanding[p] != 0 || cycle < since + 200) && cycle < since + 5000) @(posedge core_clk);
  wait_for_crossing();
  wait_for_crossing();
  consume_ring(p, committed_offset[p]);
  restart_ring_model(p, axi_ring_base[p], axi_ring_size[p]);
  apb_write(rd_ptr_address(p), 32'h0);
  apb_write(ctrl_address(p), 32'h0000_0401);
  reader_live[p] = 1;
  wait_for_pictures(40000);
  $display("CHECK width_held_grant: width 4 written behind a held grant, a 4-wide picture taken 80 ns later, %0d tiles decoded as 4 wide with their headers",
           tiles_checked[p]);
endtask

//----------------------------------------------------------------------------
// Round-robin order while software rewrites every RD_PTR in turn

bit rd_ptr_rewrites_on = 1'b0;

task automatic run_round_robin_config();
  int first;
  int skips;
  int last_blocks [PARTS];
  int window_end_beats [PARTS];
  aw_ready_percent = 0;
  w_ready_percent = 0;
  for (int p = 0; p < PARTS; p++) configure_ring(p, RING_REGION + p * RING_STRIDE, 64'h10000, 4);
  wait_for_crossing();
  for (int p = 0; p < PARTS; p++) to_send[p].push_back(make_picture(4, 2, CONTENT_NOISE));

  // long stall, every partition's input backed up
  repeat (4000) @(posedge core_clk);
  for (int p = 0; p < PARTS; p++) last_blocks[p] = blocks_accepted[p];
  repeat (500) @(posedge core_clk);
  for (int p = 0; p < PARTS; p++)
    if (blocks_accepted[p] != last_blocks[p] || blocks_accepted[p] == 512)
      fail($sformatf("partition %0d not backed up after the stall (%0d blocks in)", p, blocks_accepted[p]));

  // one beat every 4 cycles, and RD_PTR writes of the values held
  first = ring_beats.size();
  ring_beats_on = 1'b1;
  ready_interval = 4;
  aw_ready_percent = 100;
  w_ready_percent = 100;
  rd_ptr_rewrites_on = 1'b1;
  fork
    while (rd_ptr_rewrites_on) begin
      apb_request_t requests[$];
      apb_response_t responses[$];
      for (int p = 0; p < PARTS; p++) requests.push_back(make_request(1'b1, rd_ptr_address(p), 32'(rd_ptr_written[p])));
      apb_chain(requests, responses);
      foreach (responses[i])
        if (responses[i].slave_error) fail($sformatf("RD_PTR_%0d write of its own value refused", i));
    end
  join_none
  while (ring_beats.size() < first + 800) @(posedge core_clk);
  rd_ptr_rewrites_on = 1'b0;
  ring_beats_on = 1'b0;
  for (int p = 0; p < PARTS; p++) window_end_beats[p] = beats_written[p];

  // The first three beats were granted in the stall, before every
  // partition had a beat, and the third one's successor is the first grant
  // made with all of them backed up.
  skips = 0;
  for (int i = first + 3; i < first + 800; i++) begin
    int due;
    due = (ring_beats[i - 1].id + 1) % PARTS;
    if (ring_beats[i].id != due) begin
      skips++;
      if (skips <= 4)
        fail($sformatf("beat %0d of the window went to partition %0d after partition %0d, with partition %0d backed up",
                       i - first, ring_beats[i].id, ring_beats[i - 1].id, due));
    end
  end
  if (skips > 4) fail($sformatf("%0d more beats out of round-robin order in the window", skips - 4));
  $display("CHECK round_robin_config: 800 beats at one every 4 cycles with every partition backed up and RD_PTR rewritten in turn, %0d out of round-robin order",
           skips);

  // every stream went on past the window, so no partition ran dry in it
  ready_interval = 1;
  reader_on = 1;
  wait_for_pictures(60000);
  for (int p = 0; p < PARTS; p++)
    if (beats_written[p] < window_end_beats[p] + 8)
      fail($sformatf("partition %0d wrote only %0d beats after the window, too few to have stayed backed up in it",
                     p, beats_written[p] - window_end_beats[p]));
endtask

//----------------------------------------------------------------------------
// A disable right behind two rewrites of RD_PTR while the ring is full
// The disable returns RD_PTR to 0 at the APB side. A core side that took
// that 0 with the enable of a value still crossing would see room in the
// full ring and write over unread data, so the room rule is judged against
// the RD_PTR written before the disable. The rewrites go back to back and
// the disable an APB cycle later, at the edge where the second rewrite is
// sent whenever the first one was taken late in its turn. That happens in
// about a quarter of the trials, at the phases that the trials sweep.

task automatic run_full_ring_disable();
  int p;
  int trials;
  longint size;
  longint bases [2];
  p = 0;
  trials = 24;
  size = 64'h1000;
  bases[0] = RING_REGION;
  bases[1] = RING_REGION + 64'h0010_0000;
  configure_ring(p, bases[0], size, 1);
  wait_for_crossing();
  reader_on = 1;

  for (int trial = 0; trial < trials; trial++) begin
    apb_request_t requests[$];
    apb_response_t responses[$];
    longint read_pointer;
    longint start;
    string what;
    what = $sformatf("full ring, trial %0d", trial);
    for (int i = 0; i < 3; i++) to_send[p].push_back(make_picture(1, 1, CONTENT_NOISE));

    // reader stopped with RD_PTR off 0, then the ring filled
    start = cycle;
    while ((read_offset[p] == 0 || beats_written[p] < 8) && cycle < start + 20000) @(posedge core_clk);
    hold_reader(p);
    read_pointer = rd_ptr_written[p];
    start = cycle;
    while (issued_offset[p] != (read_pointer + size - 64) % size && cycle < start + 20000) @(posedge core_clk);
    if (read_pointer == 0 || issued_offset[p] != (read_pointer + size - 64) % size) begin
      fail($sformatf("case %s: ring not full with RD_PTR %0h (issued offset %0h)", what, read_pointer, issued_offset[p]));
      return;
    end
    repeat (100) @(posedge core_clk);

    // two rewrites, then the disable
    repeat (trial % 3) @(posedge apb_clk);
    for (int i = 0; i < 2; i++) requests.push_back(make_request(1'b1, rd_ptr_address(p), 32'(read_pointer)));
    apb_chain(requests, responses);
    foreach (responses[i])
      if (responses[i].slave_error) fail($sformatf("case %s: rewrite %0d of RD_PTR_%0d refused", what, i, p));
    apb_write(ctrl_address(p), 32'h0000_0100);
    wr_ptr_restarting[p] = 1'b1;
    repeat (200) @(posedge core_clk);
    if (issued_offset[p] != (read_pointer + size - 64) % size)
      fail($sformatf("case %s: offset %0h issued after the disable, RD_PTR was %0h", what, issued_offset[p], read_pointer));

    // on to the other ring
    follow_to_next_ring(p, bases[(trial + 1) % 2], size);
    apb_write(ring_base_address(p), 32'(bases[(trial + 1) % 2]));
    apb_write(ring_size_address(p), 32'(size));
    apb_write(ctrl_address(p), 32'h0000_0101);
    wait_for_next_ring(p, 20000, what);
    reader_live[p] = 1;
    if (errors != 0) return;
  end

  wait_for_pictures(60000);
  $display("CHECK full_ring_disable: %0d disables an APB cycle after two RD_PTR rewrites of a full 4 KB ring, no beat past RD_PTR, %0d pictures whole across the moves",
           trials, pictures_checked[p]);
endtask

function automatic void clear_ring_run_state();
  ring_beats.delete();
  ring_beats_on = 1'b0;
  rd_ptr_rewrites_on = 1'b0;
  for (int p = 0; p < PARTS; p++) begin
    next_ring_base[p] = 0;
    next_ring_size[p] = 0;
    next_ring_waiting[p] = 0;
    next_ring_address[p] = -1;
  end
endfunction

task automatic run_ring_test(string name, output bit known);
  known = 1'b1;
  case (name)
    "ring_grant_reset": run_ring_grant_reset();
    "ring_restart": run_ring_restart();
    "ring_disable_rd_ptr": run_ring_disable_rd_ptr();
    "width_held_grant": run_width_held_grant();
    "round_robin_config": run_round_robin_config();
    "full_ring_disable": run_full_ring_disable();
    default: known = 1'b0;
  endcase
endtask
