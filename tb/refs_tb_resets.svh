// Runs of the rules of the resets, the width after a core reset, the TAP's BIST start and the reset crossings.
// Included in refs_tb's module body.

// Picture widths of the reset runs, 2 to 4 tiles by partition
function automatic int reset_run_width(int p);
  return 2 + p % 3;
endfunction

task automatic configure_reset_rings(longint offset);
  for (int p = 0; p < PARTS; p++)
    configure_ring(p, RING_REGION + p * RING_STRIDE + offset, 64'h10000, reset_run_width(p));
endtask

// Core reset fall, with the bench's streams restarted and every input closed
task automatic core_reset_fall();
  @(posedge core_clk);
  #(0.3 * core_period_ns) core_rst_n = 1'b0;
  reset_epoch++;
  forget_recent_bank_words();
  for (int p = 0; p < PARTS; p++) begin
    restart_stream(p);
    input_open[p] = 0;
  end
endtask

// Release after 20 APB cycles in reset. The input of partition p opens so
// that its first block is valid at rising edge 1 + delay[p] after the
// release, edge 1 being the first to sample core_rst_n high.
task automatic core_release_and_open(int delay [PARTS]);
  repeat (20) @(posedge apb_clk);

  // tile_source picks a picture up at the edge after input_open is set
  @(posedge core_clk);
  #(0.5 * core_period_ns);
  for (int k = 0; k <= 24; k++) begin
    for (int p = 0; p < PARTS; p++)
      if (delay[p] == k) input_open[p] = 1;
    @(posedge core_clk);
    if (k == 0) begin
      #(0.4 * core_period_ns) core_rst_n = 1'b1;
      #(0.1 * core_period_ns);
    end else begin
      #(0.5 * core_period_ns);
    end
  end
  for (int p = 0; p < PARTS; p++) input_open[p] = 1;
endtask

// Pictures presented in the first cycles after a core reset, before the APB
// side has sent the configuration again, must have the configured width.
// Over five resets every partition sees every delay.
task automatic run_width_after_core_reset();
  int delays [5] = '{0, 4, 8, 16, 24};
  int delay [PARTS];
  int pictures;
  configure_reset_rings(0);
  wait_for_crossing();
  for (int p = 0; p < PARTS; p++) to_send[p].push_back(make_picture(reset_run_width(p), 1, CONTENT_GRADIENT));
  reader_on = 1;
  wait_for_pictures(20000);

  pictures = 0;
  for (int round = 0; round < 5; round++) begin
    pause_reader();
    for (int p = 0; p < PARTS; p++) delay[p] = delays[(p + round) % 5];
    core_reset_fall();
    for (int p = 0; p < PARTS; p++) begin
      to_send[p].push_back(make_picture(reset_run_width(p), 1 + (p + round) % 2, CONTENT_GRADIENT));
      to_send[p].push_back(make_picture(reset_run_width(p), 1, CONTENT_NOISE));
      pictures += 2;
    end
    core_release_and_open(delay);
    reader_on = 1;
    wait_for_pictures(30000);
  end
  $display("CHECK width after core reset: %0d pictures 2 to 4 tiles wide presented 1, 5, 9, 17 and 25 cycles after the release, headers and decoding as configured",
           pictures);
endtask

// From Run-Test/Idle, a DR scan of 1 into BIST_CTRL that returns just after
// the falling edge of TCK in Update-DR and leaves TCK stopped low there
task automatic bist_start_stopped_in_update();
  logic tdo;
  tap_step(1'b1, 1'b0, tdo);
  tap_step(1'b0, 1'b0, tdo);
  tap_step(1'b0, 1'b0, tdo);
  tap_step(1'b1, 1'b1, tdo);
  tap_step(1'b1, 1'b0, tdo);
  tck_stopped = 1'b1;
endtask

// Runs TCK again and goes on from Update-DR to Run-Test/Idle
task automatic tck_resume_to_idle();
  logic tdo;
  tck_stopped = 1'b0;
  tap_step(1'b0, 1'b0, tdo);
endtask

task automatic bist_status_read(output logic [15:0] status);
  logic [31:0] captured;
  tap_data(16, 32'd0, captured);
  status = captured[15:0];
endtask

// A BIST start takes effect at the falling edge of TCK in Update-DR, also
// when TCK stops low right after it. Case a is a lone start; case b a second
// start during the run, held past its end, which must be dropped.
task automatic run_tap_start_update();
  logic tdo;
  logic [15:0] status;
  longint since;
  longint resumed;
  int gaps [3] = '{600, 1200, 1800};
  int polls;
  ready_rule_on = 0;
  @(negedge tap_tck);
  #1.0;
  tap_step(1'b0, 1'b0, tdo);

  // case a
  tap_instruction(4'b1000);
  bist_start_stopped_in_update();
  since = cycle;
  repeat (3000) @(posedge core_clk);
  tck_resume_to_idle();
  tap_instruction(4'b1001);
  bist_status_read(status);
  if (status !== 16'h0001)
    fail($sformatf("BIST_STATUS reads %04h at the first poll, %0d core cycles after an Update-DR with TCK stopped low after it for 3000, expected 0001",
                   status, cycle - since));
  $display("CHECK TAP start a: BIST_STATUS %04h at the first poll, %0d core cycles after the Update-DR, TCK stopped for 3000",
           status, cycle - since);

  // case b
  polls = 0;
  foreach (gaps[i]) begin
    bist_start();
    since = cycle;
    while (cycle < since + gaps[i]) @(posedge core_clk);
    bist_start_stopped_in_update();
    repeat (3000) @(posedge core_clk);
    tck_resume_to_idle();
    resumed = cycle;
    tap_instruction(4'b1001);
    do begin
      bist_status_read(status);
      polls++;
      if (status !== 16'h0001)
        fail($sformatf("BIST_STATUS reads %04h %0d core cycles after a start, with a second start %0d cycles after it held by TCK stopped in Update-DR, expected 0001",
                       status, cycle - since, gaps[i]));
    end while (cycle < resumed + 3200);
  end
  $display("CHECK TAP start b: second start %0d, %0d and %0d cycles into a run dropped, BIST_STATUS 0001 at all %0d polls up to 3200 cycles after TCK ran again",
           gaps[0], gaps[1], gaps[2], polls);
endtask

// A start request still held by the TAP, since TCK stopped before it saw the
// acknowledge, must not start a second run after a core reset cuts the
// first one short. BIST_STATUS reads 0 until the next start, which runs.
task automatic run_bist_start_core_reset();
  logic tdo;
  logic [15:0] status;
  longint since;
  int cuts [2] = '{400, 1500};
  int polls;
  ready_rule_on = 0;
  @(negedge tap_tck);
  #1.0;
  tap_step(1'b0, 1'b0, tdo);

  polls = 0;
  foreach (cuts[i]) begin
    bist_start();
    tck_stopped = 1'b1;
    since = cycle;
    repeat (cuts[i]) @(posedge core_clk);
    core_reset_pulse();
    repeat (3000) @(posedge core_clk);
    tck_stopped = 1'b0;
    @(negedge tap_tck);
    #1.0;
    tap_instruction(4'b1001);
    repeat (4) begin
      bist_status_read(status);
      polls++;
      if (status !== 16'h0000)
        fail($sformatf("BIST_STATUS reads %04h %0d core cycles after a core reset that cut a run short at cycle %0d, with the start held, expected 0000",
                       status, cycle - since - cuts[i], cuts[i]));
    end

    // a new start runs and passes
    since = cycle;
    bist_start();
    bist_wait(since, status);
    if (status !== 16'h0001) fail($sformatf("BIST_STATUS reads %04h after a start that followed a core reset, expected 0001", status));
  end
  $display("CHECK BIST start and core reset: runs cut at cycles %0d and %0d, BIST_STATUS 0000 at %0d polls after the reset with the start held, next start passes with %04h",
           cuts[0], cuts[1], polls, status);
endtask

// Error responses, then STATUS bit 1 cleared, read or left, then an APB
// reset thousands of cycles later. STATUS and WR_PTR_N must read 0 after it.
task automatic run_status_error_apb_reset();
  logic [31:0] value;
  int wanted;
  int given_before;
  int action;
  int rounds;
  int decerr;
  rounds = 24;
  decerr = 0;
  watchdog_ns = 200000.0;
  configure_reset_rings(0);
  wait_for_crossing();
  reader_on = 1;
  for (int round = 0; round < rounds; round++) begin
    wanted = 1 + round % 3;
    action = (round / 3) % 3;
    error_response = round % 2 == 0 ? 2'b10 : 2'b11;
    given_before = responses_not_okay;
    for (int p = 0; p < PARTS; p++)
      if ($urandom_range(0, 2) != 0) to_send[p].push_back(make_picture(reset_run_width(p), 1, CONTENT_GRADIENT));
    slverr_countdown = $urandom_range(0, 8);
    while (responses_not_okay - given_before < wanted) begin
      bit busy;
      busy = 0;
      for (int p = 0; p < PARTS; p++)
        if (to_send[p].size() > 0 || in_flight[p].size() > 0) busy = 1;
      if (!busy) begin
        int p;
        p = $urandom_range(0, PARTS - 1);
        to_send[p].push_back(make_picture(reset_run_width(p), 1, CONTENT_GRADIENT));
      end
      if (slverr_countdown < 0 && responses_not_okay - given_before < wanted) slverr_countdown = $urandom_range(0, 8);
      @(posedge core_clk);
    end
    slverr_countdown = -1;
    if (error_response == 2'b11) decerr += wanted;
    wait_for_pictures(30000);
    wait_for_crossing();

    // software's handling of bit 1
    if (action != 2) begin
      apb_read(12'h004, value);
      if (value[1] !== 1'b1) fail($sformatf("STATUS reads %08h after %0d responses not OKAY, bit 1 clear", value, wanted));
    end
    if (action == 0) begin
      apb_write(12'h004, 32'h2);
      apb_read(12'h004, value);
      if (value[1] !== 1'b0) fail($sformatf("STATUS reads %08h after writing 0x2", value));
    end

    // APB reset, then STATUS 24 core and 16 APB cycles after the release
    repeat ($urandom_range(2000, 2500)) @(posedge core_clk);
    pause_reader();
    for (int p = 0; p < PARTS; p++) axi_ring_open[p] = 0;
    @(posedge apb_clk);
    #1.0 apb_rst_n = 1'b0;
    repeat ($urandom_range(2, 6)) @(posedge apb_clk);
    #1.2 apb_rst_n = 1'b1;
    repeat (24) @(posedge core_clk);
    repeat (16) @(posedge apb_clk);
    apb_read(12'h004, value);
    if (value !== 32'h0)
      fail($sformatf("STATUS reads %08h after APB reset %0d, which followed %0d responses not OKAY and %s, expected 00000000",
                     value, round + 1, wanted, action == 0 ? "a clear of bit 1" : action == 1 ? "a STATUS read" : "no access"));
    for (int p = 0; p < PARTS; p++)
      apb_expect(wr_ptr_address(p), 32'h0, $sformatf("WR_PTR_%0d after APB reset %0d", p, round + 1));
    configure_reset_rings(64'h80000 * ((round + 1) % 2));
    wait_for_crossing();
    reader_on = 1;
  end
  error_response = 2'b10;
  $display("CHECK STATUS after APB reset: %0d resets after 1 to 3 responses not OKAY (%0d in all, %0d of them DECERR), bit 1 cleared, read or left, STATUS and WR_PTR_N 0 after each",
           rounds, responses_not_okay, decerr);
endtask

// Waits for an edge of `clock_apb` (else core_clk) and then `phase` ns.
// With `exact`, the wait is a whole period from the last edge instead, so
// that the caller wakes in the same time step as the clock's next rising
// edge, in whichever order the simulator puts the two.
task automatic wait_for_phase(bit clock_apb, real phase, bit exact);
  if (clock_apb) @(posedge apb_clk);
  else @(posedge core_clk);
  if (exact) #(clock_apb ? APB_PERIOD_NS : core_period_ns);
  else if (phase > 0.0) #(phase);
endtask

// Core reset falls at 16 phases of apb_clk, a sixteenth of a period apart,
// and in the time step of an apb_clk edge from a delay. Every effect on the
// APB side must be there 5 APB cycles after the fall, and streaming resumes.
task automatic run_reset_phase_core();
  logic [31:0] value;
  int steps;
  int written;
  steps = 17;
  configure_reset_rings(0);
  wait_for_crossing();
  reader_on = 1;
  written = 0;
  for (int step = 0; step < steps; step++) begin
    real phase;
    bit exact;
    int live;

    // traffic, so that both pointers of every partition move off 0
    for (int p = 0; p < PARTS; p++)
      to_send[p].push_back(make_picture(reset_run_width(p), 1 + (p + step) % 2, CONTENT_GRADIENT));
    wait_for_pictures(30000);
    pause_reader();
    live = 0;
    for (int p = 0; p < PARTS; p++) if (rd_ptr_written[p] != 0) live++;
    if (live == 0) fail("no RD_PTR_N written before the core reset");
    written += live;
    apb_write(12'h004, 32'h1);
    apb_read(12'h004, value);
    if (value[0] !== 1'b0) fail($sformatf("STATUS reads %08h after clearing bit 0", value));

    // the fall
    exact = step == steps - 1;
    phase = exact ? 0.0 : step * APB_PERIOD_NS / 16.0;
    wait_for_phase(1'b1, phase, exact);
    core_rst_n = 1'b0;
    reset_epoch++;
    forget_recent_bank_words();
    for (int p = 0; p < PARTS; p++) restart_stream(p);

    // in reset: STATUS bit 0 and both pointers of every partition
    repeat (5) @(posedge apb_clk);
    apb_read(12'h004, value);
    if (value[0] !== 1'b1)
      fail($sformatf("STATUS reads %08h 5 APB cycles after a core reset that fell %0.3f ns after an apb_clk edge%s, bit 0 clear",
                     value, phase, exact ? " in its time step" : ""));
    for (int p = 0; p < PARTS; p++) begin
      apb_expect(rd_ptr_address(p), 32'h0, $sformatf("RD_PTR_%0d in a core reset that fell %0.3f ns after an apb_clk edge", p, phase));
      apb_expect(wr_ptr_address(p), 32'h0, $sformatf("WR_PTR_%0d in a core reset that fell %0.3f ns after an apb_clk edge", p, phase));
    end
    @(posedge core_clk);
    #(0.4 * core_period_ns) core_rst_n = 1'b1;
    wait_for_crossing();
    wait_for_crossing();
    apb_read(12'h004, value);
    if (value[0] !== 1'b1) fail($sformatf("STATUS reads %08h after the core reset's release, bit 0 clear", value));
    for (int p = 0; p < PARTS; p++) begin
      apb_expect(rd_ptr_address(p), 32'h0, $sformatf("RD_PTR_%0d after the core reset's release", p));
      apb_expect(wr_ptr_address(p), 32'h0, $sformatf("WR_PTR_%0d after the core reset's release", p));
    end
    reader_on = 1;
  end
  for (int p = 0; p < PARTS; p++) to_send[p].push_back(make_picture(reset_run_width(p), 1, CONTENT_NOISE));
  wait_for_pictures(30000);
  $display("CHECK core reset phase: %0d falls, every sixteenth of an apb_clk period and in an edge's time step, %0d RD_PTR_N off 0 before them, STATUS bit 0 and every pointer 0 after 5 APB cycles, streams resumed",
           steps, written);
endtask

// APB reset falls at 8 phases of core_clk, an eighth of a period apart,
// 0 to 45 core cycles after a write of RD_PTR_3 in mid-traffic, and in the
// time step of a core_clk edge. Every beat must go to its own ring with its
// data, WR_PTR_N must read 0 once the issued beats are done, and the streams
// go on into new rings.
task automatic run_reset_phase_apb();
  realtime released;
  int steps;
  steps = 18;
  watchdog_ns = 200000.0;
  configure_reset_rings(0);
  wait_for_crossing();
  reader_on = 1;
  for (int step = 0; step < steps; step++) begin
    real phase;
    bit exact;
    int beats;
    int blocks [PARTS];
    int delay;

    // Mid-picture on every partition. A picture whose first block waits
    // over the reset would take the cleared width, so each has started.
    for (int p = 0; p < PARTS; p++)
      while (to_send[p].size() > 0 || tin_valid[p] === 1'b1) @(posedge core_clk);
    beats = beats_written[3];
    for (int p = 0; p < PARTS; p++) begin
      blocks[p] = blocks_accepted[p];
      to_send[p].push_back(make_picture(reset_run_width(p), 2, CONTENT_GRADIENT));
    end
    for (int p = 0; p < PARTS; p++)
      while (blocks_accepted[p] == blocks[p]) @(posedge core_clk);
    while (beats_written[3] < beats + 6) @(posedge core_clk);
    pause_reader();
    for (int p = 0; p < PARTS; p++) begin
      input_open[p] = 0;
      axi_ring_open[p] = 0;
      axi_ring_close_time[p] = 1.0e12;
    end

    // RD_PTR_3 write, then the fall
    apb_write(rd_ptr_address(3), 32'(read_offset[3]));
    rd_ptr_written[3] = read_offset[3];
    exact = step >= 16;
    delay = exact ? 3 + 20 * (step - 16) : 3 * step;
    phase = exact ? 0.0 : (step % 8) * core_period_ns / 8.0;
    repeat (delay) @(posedge core_clk);
    wait_for_phase(1'b0, phase, exact);
    apb_rst_n = 1'b0;
    repeat (3) @(posedge apb_clk);
    #1.3 apb_rst_n = 1'b1;
    released = $realtime;
    for (int p = 0; p < PARTS; p++)
      axi_ring_close_time[p] = released + 16.0 * core_period_ns + 8.0 * APB_PERIOD_NS;

    // issued beats complete, then nothing moves
    while ($realtime < axi_ring_close_time[0]) @(posedge core_clk);
    begin
      int quiet;
      quiet = 0;
      while (quiet < 200) begin
        @(posedge core_clk);
        quiet = 0;
        for (int p = 0; p < PARTS; p++) if (outstanding[p] != 0) quiet = -1;
        if (quiet == 0) quiet = int'(cycle - last_address_cycle[0]);
        for (int p = 1; p < PARTS; p++) if (int'(cycle - last_address_cycle[p]) < quiet) quiet = int'(cycle - last_address_cycle[p]);
      end
    end
    for (int p = 0; p < PARTS; p++) begin
      apb_expect(wr_ptr_address(p), 32'h0,
                 $sformatf("WR_PTR_%0d after an APB reset that fell %0.3f ns after a core_clk edge, %0d cycles after a RD_PTR_3 write", p, phase, delay));
      consume_ring(p, committed_offset[p]);
    end

    // new rings, streams go on from offset 0
    configure_reset_rings(64'h80000 * ((step + 1) % 2));
    wait_for_crossing();
    for (int p = 0; p < PARTS; p++) input_open[p] = 1;
    reader_on = 1;
  end
  wait_for_pictures(60000);
  $display("CHECK APB reset phase: %0d falls, every eighth of a core_clk period 0 to 45 cycles after a RD_PTR_3 write and in an edge's time step, beats in their own rings with the model's data, WR_PTR_N 0 after each",
           steps);
endtask

// Partition 2 moves to another ring with another width by writes in the
// core reset or in the APB cycles right after its release. Pictures that
// come once the writes have crossed must have the new width, and the first
// beat after the reset must go to offset 0 of the new ring.
task automatic run_config_core_reset();
  int p;
  int rounds;
  int delay [PARTS];
  longint size;
  p = 2;
  rounds = 6;
  size = 64'h4000;
  configure_ring(p, RING_REGION, size, 2);
  wait_for_crossing();
  to_send[p].push_back(make_picture(2, 1, CONTENT_GRADIENT));
  reader_on = 1;
  wait_for_pictures(20000);
  for (int k = 0; k < PARTS; k++) delay[k] = 24;

  for (int round = 0; round < rounds; round++) begin
    longint base;
    int width;
    int old_width;
    int first;
    bit after_release;
    base = RING_REGION + (round + 1) * 64'h0010_0000;
    width = 2 + (round + 1) % 2;
    old_width = 2 + round % 2;
    after_release = round % 2;
    pause_reader();
    core_reset_fall();
    repeat (6) @(posedge apb_clk);

    // writes in the reset, or from the first APB cycle after its release
    first = ring_beats.size();
    ring_beats_on = 1'b1;
    fork
      core_release_and_open(delay);
      begin
        if (after_release) wait (core_rst_n === 1'b1);
        apb_write(ctrl_address(p), 32'(old_width << 8));
        configure_ring(p, base, size, width);
      end
    join
    wait_for_crossing();
    wait_for_crossing();

    to_send[p].push_back(make_picture(width, 1, CONTENT_NOISE));
    to_send[p].push_back(make_picture(width, 2, CONTENT_GRADIENT));
    reader_on = 1;
    wait_for_pictures(30000);
    if (beats_of(p, first) == 0) begin
      fail($sformatf("round %0d: partition %0d wrote no beat after the core reset", round, p));
    end else begin
      for (int i = first; i < ring_beats.size(); i++)
        if (ring_beats[i].id == p) begin
          if (ring_beats[i].address != base)
            fail($sformatf("round %0d: first beat after the core reset at %08h, expected %08h", round, ring_beats[i].address, base));
          break;
        end
    end
    ring_beats_on = 1'b0;
    if (errors != 0) return;
  end
  $display("CHECK config_core_reset: %0d moves of partition %0d to a new ring and width, written in the core reset or right after its release, first beat at offset 0, %0d pictures of the new width",
           rounds, p, pictures_checked[p]);
endtask

task automatic run_reset_test(string name, output bit known);
  known = 1'b1;
  case (name)
    "width_after_core_reset": run_width_after_core_reset();
    "tap_start_update": run_tap_start_update();
    "bist_start_core_reset": run_bist_start_core_reset();
    "status_error_apb_reset": run_status_error_apb_reset();
    "reset_phase_core": run_reset_phase_core();
    "reset_phase_apb": run_reset_phase_apb();
    "config_core_reset": run_config_core_reset();
    default: known = 1'b0;
  endcase
endtask
