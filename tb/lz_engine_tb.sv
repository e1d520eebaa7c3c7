module lz_engine_tb;

  import lz_bench_pkg::*;

  localparam int DRAIN_LATENCY = 3;
  localparam int RELEASE_LATENCY = 2;
  localparam int LOOKUP_CHAIN = 9;
  localparam int HASH_CLEAR = 128;
  localparam int INPUT_WORDS = 8;
  localparam int PRIMING_LIMIT = 1040;

  typedef struct {
    logic [127:0] word;
    logic tail;
    logic first_word;
  } lane_word;

  typedef struct {
    int due;
    logic [127:0] word;
  } drain_return;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic lane_a_valid = 1'b0;
  logic lane_b_valid = 1'b0;
  logic [127:0] lane_a_data;
  logic [127:0] lane_b_data;
  logic lane_a_tail;
  logic lane_b_tail;
  logic fetch_credit;
  logic out_valid;
  logic [127:0] out_data;
  logic drain_read = 1'b0;
  logic [7:0] drain_addr = 8'd0;
  logic drain_release = 1'b0;
  logic cfg_gate_en = 1'b1;
  logic stat_done;
  logic stat_raw;
  logic [12:0] stat_bytes;
  logic [8:0] stat_words;
  logic [11:0] stat_matches;
  logic stat_busy;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = 8'd0;
  logic [7:0] scan_out;

  lz_engine dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .lane_a_valid  (lane_a_valid),
    .lane_b_valid  (lane_b_valid),
    .lane_a_data   (lane_a_data),
    .lane_b_data   (lane_b_data),
    .lane_a_tail   (lane_a_tail),
    .lane_b_tail   (lane_b_tail),
    .fetch_credit  (fetch_credit),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .drain_read    (drain_read),
    .drain_addr    (drain_addr),
    .drain_release (drain_release),
    .cfg_gate_en   (cfg_gate_en),
    .stat_done     (stat_done),
    .stat_raw      (stat_raw),
    .stat_bytes    (stat_bytes),
    .stat_words    (stat_words),
    .stat_matches  (stat_matches),
    .stat_busy     (stat_busy),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // stream under test
  logic [127:0] data_words [0:MAX_BLOCKS*BLOCK_WORDS-1];
  logic [95:0] meta [0:MAX_BLOCKS-1];
  logic [127:0] token_words [0:MAX_BLOCKS*BLOCK_WORDS-1];
  int token_start [MAX_BLOCKS];
  int stream_blocks;

  // run settings
  string test_name;
  string stream_name;
  int match_bytes = 24;
  int lane_idle_percent = 0;
  int drain_idle_percent = 0;
  int release_delay = 0;
  bit serial_delivery = 1'b0;
  bit drain_twice = 1'b0;
  bit toggle_gate = 1'b0;
  int late_from = MAX_BLOCKS;
  int settle_cycles = 0;
  int watchdog_cycles = 400000;

  // shared state
  real period_ns = 0.943;
  int cycle = 0;
  int errors = 0;
  int credits = INPUT_WORDS;
  lane_word lane_queue[$];
  drain_return drain_queue[$];
  logic [127:0] drained[$];
  int reset_start = 0;
  int reset_end = 10;
  bit abort = 1'b0;
  bit session_over = 1'b0;
  int words_sent = 0;
  int blocks_done = 0;
  int blocks_released = 0;
  int first_tail_cycle = -1;
  int first_block_cycle = -1;
  int unprimed_turnaround = -1;
  int release_cycle = -1;
  int last_release_cycle = -1;
  bit holding = 1'b0;
  logic [35:0] held_status;
  int priming_worst = -1;
  int credit_pulses = 0;
  logic [22:0] last_outcome = '0;
  logic last_done = 1'b0;
  int delivery_end[$];
  int words_taken = 0;
  int blocks_finished = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= 20) begin
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // clock
  initial begin
    realtime high;
    void'($value$plusargs("period_ns=%f", period_ns));
    high = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high) clk = 1'b1;
      #(high) clk = 1'b0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // reset and lanes
  always @(negedge clk) begin
    lane_word next;
    rst_n = !(cycle >= reset_start && cycle < reset_end);
    lane_a_valid = 1'b0;
    lane_b_valid = 1'b0;
    lane_a_data = {$urandom, $urandom, $urandom, $urandom};
    lane_b_data = {$urandom, $urandom, $urandom, $urandom};
    lane_a_tail = 1'($urandom);
    lane_b_tail = 1'($urandom);
    if (toggle_gate && $urandom_range(999) == 0)
      cfg_gate_en = !cfg_gate_en;
    if (rst_n && lane_queue.size() > 0 && credits > 0
        && (cycle == reset_end || $urandom_range(99) >= lane_idle_percent)) begin
      next = lane_queue.pop_front();
      if ($urandom_range(1) == 1) begin
        lane_a_valid = 1'b1;
        lane_a_data = next.word;
        lane_a_tail = next.tail;
      end
      else begin
        lane_b_valid = 1'b1;
        lane_b_data = next.word;
        lane_b_tail = next.tail;
      end
      if (next.tail && first_tail_cycle < 0)
        first_tail_cycle = cycle;
      if (next.first_word)
        first_block_cycle = cycle;
      credits--;
      words_sent++;
    end
  end

  // port monitor
  always @(posedge clk) begin
    bit done_rise;
    done_rise = stat_done === 1'b1 && last_done !== 1'b1;

    // outcome registers change only as a new stat_done rises
    if ({stat_raw, stat_bytes, stat_words} !== last_outcome && !(stat_done && !last_done)
        && !(cycle >= reset_start && cycle < reset_end + 2))
      fail("stat_raw, stat_bytes or stat_words changed without a new stat_done");
    last_outcome = {stat_raw, stat_bytes, stat_words};
    last_done = stat_done;

    // reset values
    if (cycle >= reset_start + 2 && cycle < reset_end) begin
      if ({stat_done, stat_raw, stat_bytes, stat_words, stat_matches, stat_busy} !== '0 || out_valid !== 1'b0
          || out_data !== '0 || fetch_credit !== 1'b0)
        fail("outputs not zero during rst_n");
    end
    else if (cycle >= reset_start && cycle < reset_start + 2) begin
      drain_queue.delete();
    end
    else begin
      // A block is done only once every lookup is done, so after all of its words have left the
      // input buffer. The next block's words may leave it only from then on.
      if (done_rise) begin
        if (blocks_finished >= delivery_end.size())
          fail("stat_done rose with no block delivered");
        else if (words_taken < delivery_end[blocks_finished])
          fail($sformatf("block %0d done with %0d of its words still in the input buffer", blocks_finished,
                         delivery_end[blocks_finished] - words_taken));
        blocks_finished++;
      end

      if (fetch_credit) begin
        int delivery;
        credit_pulses++;
        credits++;
        words_taken++;
        if (credits > INPUT_WORDS)
          fail("fetch_credit without a word in the input buffer");
        if (cycle >= reset_start && cycle < reset_end + HASH_CLEAR + 2)
          fail("word taken from the input buffer during the hash clear");
        delivery = 0;
        while (delivery < delivery_end.size() && delivery_end[delivery] < words_taken)
          delivery++;
        if (delivery > blocks_finished)
          fail($sformatf("word %0d of block %0d taken before block %0d was done", words_taken - delivery_end[delivery - 1] - 1,
                         delivery, delivery - 1));
      end

      // drained words
      if (out_valid === 1'b1) begin
        if (drain_queue.size() == 0 || drain_queue[0].due != cycle)
          fail("out_valid without a read three cycles before");
        else begin
          if (out_data !== drain_queue[0].word)
            fail($sformatf("drained word %h, expected %h", out_data, drain_queue[0].word));
          drained.push_back(out_data);
          void'(drain_queue.pop_front());
        end
      end
      else begin
        if (out_valid !== 1'b0 || out_data !== '0)
          fail("out_data not zero while out_valid is low");
        if (drain_queue.size() > 0 && drain_queue[0].due == cycle) begin
          fail("no out_valid three cycles after drain_read");
          void'(drain_queue.pop_front());
        end
      end

      // held outcome
      if (holding) begin
        if (release_cycle >= 0 && cycle == release_cycle + RELEASE_LATENCY) begin
          if (stat_done !== 1'b0)
            fail("stat_done still high two cycles after drain_release");
          holding = 1'b0;
        end
        else if (stat_done !== 1'b1 || {stat_raw, stat_bytes, stat_words, stat_matches, stat_busy} !== held_status)
          fail("stat outputs changed before the release");
      end
    end
  end

  // one block after another into the lane queue
  task automatic feed(input int count);
    for (int block = 0; block < count && !abort; block++) begin
      if (serial_delivery && block > 0) begin
        while (blocks_released < block && !abort)
          @(negedge clk);
        first_tail_cycle = -1;
      end
      if (abort)
        break;
      if (meta_tail_only(meta[block]))
        continue;
      delivery_end.push_back((delivery_end.size() > 0 ? delivery_end[$] : 0) + (meta_primed(meta[block]) ? 2 : 1) * BLOCK_WORDS);
      if (meta_primed(meta[block]))
        for (int index = 0; index < BLOCK_WORDS; index++)
          lane_queue.push_back('{data_words[(block - 1) * BLOCK_WORDS + index], 1'b1, 1'b0});

      // Hold the block's own words until the tail is surely primed. The priming limit counts from
      // the input buffer, a few cycles after the pin.
      if (block >= late_from && meta_primed(meta[block]))
        while (!abort && (first_tail_cycle < 0 || lane_queue.size() > 0 || cycle < first_tail_cycle + PRIMING_LIMIT + 64))
          @(negedge clk);
      for (int index = 0; index < BLOCK_WORDS; index++)
        lane_queue.push_back('{data_words[block * BLOCK_WORDS + index], 1'b0, index == 0});
    end
  endtask

  task automatic drain_block(input int block, input int nwords);
    logic [127:0] words[$];
    logic [7:0] tail[$];
    logic [7:0] bytes[$];
    string verdict;
    drained.delete();
    for (int index = 0; index < nwords && !abort; index++) begin
      @(negedge clk);
      while ($urandom_range(99) < drain_idle_percent) begin
        drain_read = 1'b0;
        drain_addr = 8'($urandom);
        @(negedge clk);
      end
      drain_read = 1'b1;
      drain_addr = 8'(index);
      drain_queue.push_back('{cycle + DRAIN_LATENCY, token_words[token_start[block] + index]});
    end
    @(negedge clk);
    drain_read = 1'b0;
    repeat (DRAIN_LATENCY + 1)
      @(negedge clk);
    if (abort)
      return;

    // decode what came back
    if (drained.size() != nwords) begin
      fail($sformatf("block %0d drained %0d of %0d words", block, drained.size(), nwords));
      return;
    end
    words = drained;
    for (int index = 0; index < BLOCK_BYTES; index++) begin
      bytes.push_back(data_words[block * BLOCK_WORDS + index / 16][8 * (index % 16) +: 8]);
      if (block > 0)
        tail.push_back(data_words[(block - 1) * BLOCK_WORDS + index / 16][8 * (index % 16) +: 8]);
    end
    verdict = check_decode(words, meta_nbytes(meta[block]), meta_primed(meta[block]), tail, bytes, match_bytes);
    if (verdict != "")
      fail($sformatf("block %0d does not decode: %s", block, verdict));
  endtask

  task automatic collect(input int count);
    for (int block = 0; block < count && !abort; block++) begin
      logic [95:0] line = meta[block];
      int done_cycle;
      if (meta_tail_only(line)) begin
        blocks_released++;
        continue;
      end
      @(posedge clk);
      while (stat_done !== 1'b1 && !abort)
        @(posedge clk);
      if (abort)
        break;
      done_cycle = cycle;
      blocks_done++;

      // outcome
      if (last_release_cycle >= 0 && done_cycle < last_release_cycle + BLOCK_BYTES + LOOKUP_CHAIN)
        fail($sformatf("block %0d done %0d cycles after the previous release", block, done_cycle - last_release_cycle));
      if (stat_raw !== meta_raw(line))
        fail($sformatf("block %0d stat_raw %b, expected %b", block, stat_raw, meta_raw(line)));
      if (!meta_raw(line) && (int'(stat_bytes) != meta_nbytes(line) || int'(stat_words) != meta_nwords(line)))
        fail($sformatf("block %0d stat_bytes %0d stat_words %0d, expected %0d %0d", block, stat_bytes, stat_words,
                       meta_nbytes(line), meta_nwords(line)));
      if (int'(stat_matches) != meta_matches(line))
        fail($sformatf("block %0d stat_matches %0d, expected %0d", block, stat_matches, meta_matches(line)));
      if (stat_busy !== 1'b1)
        fail("stat_busy low while the buffer is not released");
      held_status = {stat_raw, stat_bytes, stat_words, stat_matches, stat_busy};
      release_cycle = -1;
      holding = 1'b1;

      // priming bound: stat_done less the first tail word at the pin, 4,096 lookups and the nine-cycle
      // lookup chain. Packing and the last buffer write stay in it, so it can only overstate priming.
      if (serial_delivery && meta_primed(line) && first_tail_cycle >= 0 && block < late_from) begin
        int priming = done_cycle - first_tail_cycle - BLOCK_BYTES - LOOKUP_CHAIN;
        $display("block %0d priming bound %0d cycles", block, priming);
        if (priming > PRIMING_LIMIT)
          fail($sformatf("block %0d priming bound %0d cycles, over the limit of %0d", block, priming, PRIMING_LIMIT));
        if (priming > priming_worst)
          priming_worst = priming;
      end

      // A tail primed in full leaves the block's own words nothing to wait for, so from its first
      // word the block turns round no slower than an unprimed block.
      if (late_from < MAX_BLOCKS && first_block_cycle >= 0) begin
        int turnaround = done_cycle - first_block_cycle;
        if (!meta_primed(line) && unprimed_turnaround < 0) begin
          unprimed_turnaround = turnaround;
          $display("block %0d done %0d cycles after its first word", block, turnaround);
        end
        if (meta_primed(line) && block >= late_from) begin
          $display("block %0d done %0d cycles after its first word", block, turnaround);
          if (unprimed_turnaround < 0)
            fail($sformatf("no unprimed block before block %0d to compare with", block));
          else if (turnaround > unprimed_turnaround)
            fail($sformatf("block %0d done %0d cycles after its first word, an unprimed block %0d", block, turnaround,
                           unprimed_turnaround));
        end
      end

      // drain and release
      if (!meta_raw(line))
        drain_block(block, meta_nwords(line));
      repeat (release_delay)
        @(negedge clk);
      if (drain_twice && !meta_raw(line))
        drain_block(block, meta_nwords(line));
      @(negedge clk);
      if (abort)
        break;
      drain_release = 1'b1;
      release_cycle = cycle;
      @(negedge clk);
      drain_release = 1'b0;
      repeat (RELEASE_LATENCY)
        @(negedge clk);
      last_release_cycle = release_cycle;
      blocks_released++;
      $display("block %0d tag %04x %s done at cycle %0d", block, meta_tag(line), meta_raw(line) ? "raw" : "compressed",
               done_cycle);
    end
  endtask

  task automatic start_reset(input int width);
    abort = 1'b1;
    @(negedge clk);
    reset_start = cycle + 1;
    reset_end = reset_start + width;
    lane_queue.delete();
    holding = 1'b0;
    while (cycle < reset_start)
      @(negedge clk);
    words_sent = 0;
    blocks_done = 0;
    blocks_released = 0;
    last_release_cycle = -1;
    first_tail_cycle = -1;
    delivery_end.delete();
    words_taken = 0;
    blocks_finished = 0;
  endtask

  task automatic await_reset_end();
    while (cycle < reset_end - 1)
      @(negedge clk);
    credits = INPUT_WORDS;
    abort = 1'b0;
  endtask

  // trigger: 0 none, 1 after words sent, 2 cycles after a block is done, 3 cycles after a release
  task automatic session(input int count, input int trigger, input int threshold, input int delay);
    session_over = 1'b0;
    fork
      feed(count);
      begin
        collect(count);
        session_over = 1'b1;
      end
      begin
        if (trigger != 0) begin
          while (!session_over && !((trigger == 1 && words_sent >= threshold) || (trigger == 2 && blocks_done >= threshold)
                                    || (trigger == 3 && blocks_released >= threshold)))
            @(negedge clk);
          repeat (delay)
            @(negedge clk);
          if (session_over)
            fail("the reset trigger was not reached");
          abort = 1'b1;
        end
      end
    join
  endtask

  task automatic load_stream(input string name);
    int offset = 0;
    for (int block = 0; block < MAX_BLOCKS; block++)
      meta[block] = '0;
    $readmemh({"tests/cases/", name, ".data.hex"}, data_words);
    $readmemh({"tests/cases/", name, ".meta.hex"}, meta);
    $readmemh({"tests/cases/", name, ".tokens.hex"}, token_words);
    stream_blocks = 0;
    for (int block = 0; block < MAX_BLOCKS; block++) begin
      if (meta_present(meta[block]))
        stream_blocks = block + 1;
      token_start[block] = offset;
      if (!meta_raw(meta[block]))
        offset += meta_nwords(meta[block]);
    end
    if (stream_blocks == 0)
      fail({"no blocks in stream ", name});
  endtask

  // watchdog
  always @(posedge clk)
    if (cycle > watchdog_cycles) begin
      $display("ERROR cycle %0d: watchdog, %0d blocks done", cycle, blocks_done);
      $display("BENCH FAIL");
      $finish;
    end

  initial begin
    int count;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "unprimed";
    void'($value$plusargs("match_bytes=%d", match_bytes));
    count = MAX_BLOCKS;
    case (test_name)
      "unprimed": begin
        stream_name = "engine_unprimed";
        lane_idle_percent = 10;
      end
      "primed": begin
        stream_name = "engine_primed";
        serial_delivery = 1'b1;
        late_from = 7;
        // the unprimed block compared with must not wait for the hash clear
        settle_cycles = HASH_CLEAR + 16;
      end
      "carry": begin
        stream_name = "engine_chained";
        drain_idle_percent = 20;
      end
      "lanes": begin
        stream_name = "engine_primed";
        lane_idle_percent = 70;
        drain_idle_percent = 50;
        toggle_gate = 1'b1;
        count = 5;
      end
      "drain": begin
        stream_name = "engine_chained";
        release_delay = 3000;
        drain_twice = 1'b1;
        count = 4;
      end
      "reset": begin
        stream_name = "engine_primed";
        lane_idle_percent = 5;
      end
      default: fail({"unknown test ", test_name});
    endcase
    void'($value$plusargs("blocks=%d", count));
    load_stream(stream_name);
    if (count > stream_blocks)
      count = stream_blocks;
    $display("test %s, stream %s, %0d blocks", test_name, stream_name, count);

    if (test_name == "reset") begin
      reset_end = 10 + $urandom_range(40);
      await_reset_end();
      session(count, 1, 256 + 40, 0);
      start_reset(20);
      await_reset_end();
      release_delay = 3000;
      session(count, 2, 1, 100);
      start_reset(3);
      await_reset_end();
      release_delay = 0;
      session(count, 3, 2, 1500);
      start_reset(12);
      load_stream("engine_restart");
      await_reset_end();
      session(stream_blocks, 0, 0, 0);
    end
    else begin
      reset_end = 10;
      while (cycle < reset_end + settle_cycles + $urandom_range(300))
        @(negedge clk);
      session(count, 0, 0, 0);
    end

    // idle at the end
    repeat (200)
      @(negedge clk);
    if (credits != INPUT_WORDS)
      fail($sformatf("%0d credits returned of %0d", credits, INPUT_WORDS));
    if (stat_busy !== 1'b0)
      fail("stat_busy high with every block released");
    if (stat_done !== 1'b0)
      fail("stat_done high after the last release");
    if (priming_worst >= 0)
      $display("FIGURE priming_cycles %0d", priming_worst);
    $display("FIGURE cycles %0d", cycle);
    $display("%0d errors", errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
