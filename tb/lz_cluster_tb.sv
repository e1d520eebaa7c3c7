module lz_cluster_tb;

  import lz_bench_pkg::*;

  localparam int BEATS = 128;
  localparam real PCLK_NS = 10.0;

  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] CTRL_ADDRESS = 12'h004;
  localparam logic [11:0] STATUS_ADDRESS = 12'h008;
  localparam logic [11:0] BLOCKS_IN_ADDRESS = 12'h00C;
  localparam logic [11:0] BLOCKS_OUT_ADDRESS = 12'h010;
  localparam logic [11:0] RAW_BLOCKS_ADDRESS = 12'h014;
  localparam logic [11:0] BYTES_OUT_ADDRESS = 12'h018;
  localparam logic [11:0] DROPPED_ADDRESS = 12'h01C;
  localparam logic [11:0] MATCHES_ADDRESS = 12'h020;
  localparam logic [11:0] CLEAR_ADDRESS = 12'h024;
  localparam logic [11:0] SCRATCH_ADDRESS = 12'h028;
  localparam logic [31:0] IDENTIFIER = 32'h4C5A4331;
  localparam logic [31:0] IDLE_STATUS = 32'h000000C0;

  // reset latencies in clk edges after rst_n changes
  localparam int LAST_BEAT_EDGE = 4;
  localparam int FIRST_BEAT_EDGE = 36;
  localparam int RESET_CLEAR_EDGE = 36;
  localparam int APB_CLEAR_EDGES = 3;
  localparam int APB_RESET_EDGES = 4;
  localparam int APB_EDGES = 7;
  localparam int ROUNDS_START_EDGE = 400;

  // the sustained rate that the specification requires, bytes a cycle
  localparam real MIN_BYTES_PER_CYCLE = 6.2;

  localparam int BLOCK_ITEM = 0;
  localparam int OPEN_BLOCK_ITEM = 1;
  localparam int JUNK_ITEM = 2;

  typedef struct {
    int kind;
    int stream;
    int block;
    int beats;
  } ingress_item;

  typedef struct {
    int stream;
    int block;
  } block_reference;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic pclk = 1'b0;
  logic presetn = 1'b0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic [255:0] s_axis_tdata = '0;
  logic s_axis_tlast = 1'b0;
  logic [16:0] s_axis_tuser = '0;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  logic [255:0] m_axis_tdata;
  logic [31:0] m_axis_tkeep;
  logic m_axis_tlast;
  logic [16:0] m_axis_tuser;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [73:0] scan_in = '0;
  logic [73:0] scan_out;

  lz_cluster dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // two streams, the second one for traffic after a core reset
  logic [127:0] primary_data [0:MAX_BLOCKS*BLOCK_WORDS-1];
  logic [95:0] primary_meta [0:MAX_BLOCKS-1];
  logic [127:0] primary_tokens [0:MAX_BLOCKS*BLOCK_WORDS-1];
  logic [127:0] secondary_data [0:MAX_BLOCKS*BLOCK_WORDS-1];
  logic [95:0] secondary_meta [0:MAX_BLOCKS-1];
  logic [127:0] secondary_tokens [0:MAX_BLOCKS*BLOCK_WORDS-1];
  int token_start [2][MAX_BLOCKS];
  int stream_blocks [2];

  // run settings
  string test_name;
  int match_bytes = 24;
  int ingress_idle_percent = 0;
  int ready_mode = 0;
  int ready_percent = 100;
  int watchdog_cycles = 300000;

  // shared state
  real period_ns = 0.943;
  int cycle = 0;
  int errors = 0;
  ingress_item ingress_items[$];
  block_reference expected[$];
  int item_beat = 0;
  bit presenting = 1'b0;
  bit beat_taken = 1'b0;
  int ingress_beats = 0;
  int first_beat_cycle = -1;
  int fall_cycle = 0;
  int rise_cycle = -1000000;
  bit first_beat_checked = 1'b1;
  int frame_count = 0;
  bit frame_dropping = 1'b0;
  int frame_stream = -1;
  int frame_block = -1;
  int blocks_in = 0;
  int blocks_since_reset = 0;
  int blocks_out = 0;
  int raw_blocks = 0;
  longint bytes_out = 0;
  int dropped = 0;
  int match_tokens = 0;
  int egress_beat = 0;
  logic [127:0] egress_words[$];
  bit stall_pending = 1'b0;
  logic [306:0] stalled_beat;
  int block_out_cycle [MAX_BLOCKS];
  int last_egress_cycle = 0;
  int pclk_edges_since_presetn_fall = 0;
  bit switch_pending = 1'b0;
  int switch_count = 0;
  int apb_late_edges = 0;
  int timing_pass = -1;
  int pass_start = 0;
  int pass_beats = 0;
  bit pass_differs = 1'b0;
  int gated_beat_cycles[$];

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= 20) begin
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // clocks
  initial begin
    realtime high;
    void'($value$plusargs("period_ns=%f", period_ns));
    high = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high) clk = 1'b1;
      #(high) clk = 1'b0;
    end
  end

  initial begin
    #0.37;
    forever begin
      #(PCLK_NS / 2.0) pclk = 1'b1;
      #(PCLK_NS / 2.0) pclk = 1'b0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  function automatic logic [127:0] data_word(input int stream, input int index);
    return stream == 0 ? primary_data[index] : secondary_data[index];
  endfunction

  function automatic logic [95:0] meta_line(input int stream, input int block);
    return stream == 0 ? primary_meta[block] : secondary_meta[block];
  endfunction

  function automatic logic [127:0] token_word(input int stream, input int block, input int index);
    int position = token_start[stream][block] + index;
    return stream == 0 ? primary_tokens[position] : secondary_tokens[position];
  endfunction

  function automatic int in_reset_window();
    return cycle >= fall_cycle + LAST_BEAT_EDGE && (!rst_n || cycle < rise_cycle + FIRST_BEAT_EDGE - 1) ? 1 : 0;
  endfunction

  // ingress source
  always @(negedge clk) begin
    ingress_item item;
    if (beat_taken) begin
      beat_taken = 1'b0;
      presenting = 1'b0;
      item_beat++;
      if (item_beat == ingress_items[0].beats) begin
        void'(ingress_items.pop_front());
        item_beat = 0;
      end
    end

    // after a core reset the rest of a begun block is sent, then the secondary stream
    if (switch_pending && cycle >= fall_cycle + LAST_BEAT_EDGE) begin
      switch_pending = 1'b0;
      while (ingress_items.size() > (item_beat > 0 ? 1 : 0))
        void'(ingress_items.pop_back());
      if (item_beat == 0)
        presenting = 1'b0;
      for (int block = 0; block < switch_count; block++)
        ingress_items.push_back('{BLOCK_ITEM, 1, block, BEATS});
      first_beat_checked = 1'b0;
    end

    if (!presenting) begin
      s_axis_tvalid = 1'b0;
      s_axis_tdata = {8{$urandom}};
      s_axis_tlast = 1'($urandom);
      s_axis_tuser = 17'($urandom);
      if (ingress_items.size() > 0 && $urandom_range(99) >= ingress_idle_percent) begin
        item = ingress_items[0];
        presenting = 1'b1;
        s_axis_tvalid = 1'b1;
        if (item.kind == JUNK_ITEM) begin
          s_axis_tlast = item_beat == item.beats - 1;
        end
        else begin
          s_axis_tdata = {data_word(item.stream, item.block * BLOCK_WORDS + 2 * item_beat + 1),
                          data_word(item.stream, item.block * BLOCK_WORDS + 2 * item_beat)};
          s_axis_tlast = item.kind == BLOCK_ITEM && item_beat == BEATS - 1;
          if (item_beat == 0)
            s_axis_tuser = {meta_first(meta_line(item.stream, item.block)), meta_tag(meta_line(item.stream, item.block))};
        end
      end
    end
  end

  // egress ready
  int stall_left = 0;
  always @(negedge clk) begin
    case (ready_mode)
      0: m_axis_tready = 1'b1;
      1: m_axis_tready = $urandom_range(99) < ready_percent;
      default: begin
        if (stall_left == 0) begin
          m_axis_tready = !m_axis_tready;
          stall_left = m_axis_tready ? $urandom_range(400, 20) : $urandom_range(4000, 500);
        end
        stall_left--;
      end
    endcase
  end

  // ingress handshakes and framing
  always @(posedge clk) begin
    ingress_item item;
    if (s_axis_tvalid && s_axis_tready) begin
      item = ingress_items[0];
      beat_taken = 1'b1;
      ingress_beats++;
      if (first_beat_cycle < 0)
        first_beat_cycle = cycle;
      if (in_reset_window())
        fail("ingress beat taken during the core reset");
      if (!first_beat_checked) begin
        first_beat_checked = 1'b1;
        $display("first ingress beat after the core reset at edge %0d", cycle - rise_cycle + 1);
        if (cycle - rise_cycle + 1 > FIRST_BEAT_EDGE + 1)
          fail($sformatf("first ingress beat after the core reset at edge %0d", cycle - rise_cycle + 1));
      end
      if (frame_dropping) begin
        if (s_axis_tlast) begin
          frame_dropping = 1'b0;
          dropped++;
        end
      end
      else begin
        if (frame_count == 0) begin
          frame_stream = item.kind == JUNK_ITEM || item_beat != 0 ? -1 : item.stream;
          frame_block = item.block;
        end
        frame_count++;
        if (frame_count == BEATS) begin
          frame_count = 0;
          frame_dropping = !s_axis_tlast;
          if (frame_stream < 0 || item.kind == JUNK_ITEM || item_beat != BEATS - 1)
            fail("bench framing out of step");
          else begin
            expected.push_back('{frame_stream, frame_block});
            blocks_in++;
            blocks_since_reset++;
          end
        end
        else if (s_axis_tlast) begin
          frame_count = 0;
          dropped++;
        end
      end
    end
    if (in_reset_window() && s_axis_tready !== 1'b0)
      fail("s_axis_tready high during the core reset");
  end

  // egress checks, once the first reset has acted
  always @(posedge clk) begin
    logic [306:0] beat;
    beat = {m_axis_tvalid, m_axis_tdata, m_axis_tkeep, m_axis_tlast, m_axis_tuser};
    if (cycle < LAST_BEAT_EDGE) begin
      stall_pending = 1'b0;
    end
    else if (stall_pending && rst_n && beat !== stalled_beat)
      fail("egress beat changed while m_axis_tready was low");
    stall_pending = m_axis_tvalid && !m_axis_tready;
    stalled_beat = beat;
    if (in_reset_window() && m_axis_tvalid !== 1'b0)
      fail("m_axis_tvalid high during the core reset");
    if (cycle >= LAST_BEAT_EDGE && m_axis_tvalid && m_axis_tready)
      check_beat();
  end

  task automatic check_beat();
    block_reference head;
    logic [95:0] line;
    logic [255:0] data;
    logic [31:0] keep;
    logic last;
    int nbeats;
    if (expected.size() == 0) begin
      fail("egress beat with no block outstanding");
      return;
    end
    head = expected[0];
    line = meta_line(head.stream, head.block);
    last_egress_cycle = cycle;
    keep = '1;
    if (meta_raw(line)) begin
      nbeats = BEATS;
      data = {data_word(head.stream, head.block * BLOCK_WORDS + 2 * egress_beat + 1),
              data_word(head.stream, head.block * BLOCK_WORDS + 2 * egress_beat)};
    end
    else begin
      nbeats = (meta_nwords(line) + 1) / 2;
      data[127:0] = token_word(head.stream, head.block, 2 * egress_beat);
      data[255:128] = 2 * egress_beat + 1 < meta_nwords(line) ? token_word(head.stream, head.block, 2 * egress_beat + 1) : '0;
      if (egress_beat == nbeats - 1)
        keep = (32'd1 << (meta_nbytes(line) - 32 * egress_beat)) - 32'd1;
      egress_words.push_back(m_axis_tdata[127:0]);
      egress_words.push_back(m_axis_tdata[255:128]);
    end
    last = egress_beat == nbeats - 1;
    if (m_axis_tuser !== {meta_raw(line), meta_tag(line)})
      fail($sformatf("block %0d beat %0d tuser %h, expected %h", head.block, egress_beat, m_axis_tuser,
                     {meta_raw(line), meta_tag(line)}));
    if (m_axis_tdata !== data)
      fail($sformatf("block %0d beat %0d tdata differs", head.block, egress_beat));
    if (m_axis_tkeep !== keep)
      fail($sformatf("block %0d beat %0d tkeep %h, expected %h", head.block, egress_beat, m_axis_tkeep, keep));
    if (m_axis_tlast !== last)
      fail($sformatf("block %0d beat %0d tlast %b", head.block, egress_beat, m_axis_tlast));
    bytes_out += $countones(m_axis_tkeep);
    if (timing_pass == 0)
      gated_beat_cycles.push_back(cycle - pass_start);
    else if (timing_pass > 0 && !pass_differs) begin
      if (pass_beats >= gated_beat_cycles.size() || gated_beat_cycles[pass_beats] != cycle - pass_start) begin
        fail($sformatf("egress beat %0d at cycle %0d of a pass with the engine clocks running, %0d with them gated",
                       pass_beats, cycle - pass_start, pass_beats < gated_beat_cycles.size() ? gated_beat_cycles[pass_beats] : -1));
        pass_differs = 1'b1;
      end
    end
    pass_beats++;
    egress_beat++;
    if (m_axis_tlast || last) begin
      if (!meta_raw(line))
        decode_block(head, line);
      blocks_out++;
      raw_blocks += meta_raw(line);
      match_tokens += meta_matches(line);
      if (head.stream == 0)
        block_out_cycle[head.block] = cycle;
      void'(expected.pop_front());
      egress_beat = 0;
      egress_words.delete();
    end
  endtask

  task automatic decode_block(input block_reference head, input logic [95:0] line);
    logic [127:0] words[$];
    logic [7:0] tail[$];
    logic [7:0] bytes[$];
    string verdict;
    for (int index = 0; index < meta_nwords(line); index++)
      words.push_back(egress_words[index]);
    for (int index = 0; index < BLOCK_BYTES; index++) begin
      bytes.push_back(data_word(head.stream, head.block * BLOCK_WORDS + index / 16)[8 * (index % 16) +: 8]);
      if (head.block > 0)
        tail.push_back(data_word(head.stream, (head.block - 1) * BLOCK_WORDS + index / 16)[8 * (index % 16) +: 8]);
    end
    verdict = check_decode(words, meta_nbytes(line), meta_primed(line), tail, bytes, match_bytes);
    if (verdict != "")
      fail($sformatf("block %0d does not decode: %s", head.block, verdict));
  endtask

  // core reset bookkeeping
  always @(posedge rst_n) begin
    expected.delete();
    egress_beat = 0;
    egress_words.delete();
    frame_count = 0;
    frame_dropping = 1'b0;
    blocks_in = 0;
    blocks_since_reset = 0;
    blocks_out = 0;
    raw_blocks = 0;
    bytes_out = 0;
    dropped = 0;
    match_tokens = 0;
  end

  // the slot of the latest block stays held as the next block's tail
  function automatic logic [31:0] idle_status();
    return blocks_since_reset > 0 ? 32'h000000B0 : IDLE_STATUS;
  endfunction

  // apb reset watch
  always @(posedge pclk) begin
    if (!presetn) begin
      pclk_edges_since_presetn_fall++;
      if (pclk_edges_since_presetn_fall >= APB_RESET_EDGES + 1 && apb_pready !== 1'b0)
        fail("apb_pready high during the APB reset");
    end
    else
      pclk_edges_since_presetn_fall = 0;
  end

  // a secondary count of zero or more moves the ingress on to that stream after the reset
  task automatic core_reset(input int width, input int secondary);
    @(negedge clk);
    rst_n = 1'b0;
    fall_cycle = cycle;
    switch_count = secondary;
    switch_pending = secondary >= 0;
    repeat (width)
      @(negedge clk);
    rst_n = 1'b1;
    rise_cycle = cycle;
    first_beat_checked = !presenting && ingress_items.size() == 0;
  endtask

  task automatic apb_reset(input int width);
    presetn = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    repeat (width)
      @(posedge pclk);
    #(PCLK_NS / 2.0 + 1.3);
    presetn = 1'b1;
  endtask

  // The setup phase is sampled at the next pclk edge, and edges counts the edges from there to the end.
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] value,
                              output logic [31:0] read_value, output bit error, output int edges);
    edges = 0;
    read_value = '0;
    error = 1'b0;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? value : 32'($urandom);
    @(posedge pclk or negedge presetn);
    if (presetn) begin
      @(negedge pclk or negedge presetn);
      apb_penable = presetn;
      while (presetn) begin
        @(posedge pclk or negedge presetn);
        if (!presetn)
          break;
        edges++;
        if (apb_pready === 1'b1) begin
          read_value = apb_prdata;
          error = apb_pslverr;
          if (error && apb_prdata !== '0)
            fail("apb_prdata not zero with apb_pslverr");
          if (!error && (edges < APB_EDGES || edges > APB_EDGES + apb_late_edges))
            fail($sformatf("APB transfer ended %0d edges after setup", edges));
          if (error && edges > APB_EDGES)
            fail($sformatf("failed APB transfer ended %0d edges after setup", edges));
          break;
        end
        if (edges > 40) begin
          fail("APB transfer does not end");
          break;
        end
      end
    end
    if (!presetn)
      edges = -1;
    @(negedge pclk or negedge presetn);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] ignored;
    bit error;
    int edges;
    apb_transfer(1'b1, address, value, ignored, error, edges);
    if (error)
      fail($sformatf("APB write of %h failed", address));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] value, input string name);
    logic [31:0] read_value;
    bit error;
    int edges;
    apb_transfer(1'b0, address, 32'd0, read_value, error, edges);
    if (error)
      fail($sformatf("APB read of %s failed", name));
    else if (read_value !== value)
      fail($sformatf("%s reads %h, expected %h", name, read_value, value));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] value);
    bit error;
    int edges;
    apb_transfer(1'b0, address, 32'd0, value, error, edges);
    if (error)
      fail($sformatf("APB read of %h failed", address));
  endtask

  task automatic check_statistics();
    apb_expect(BLOCKS_IN_ADDRESS, blocks_in, "BLOCKS_IN");
    apb_expect(BLOCKS_OUT_ADDRESS, blocks_out, "BLOCKS_OUT");
    apb_expect(RAW_BLOCKS_ADDRESS, raw_blocks, "RAW_BLOCKS");
    apb_expect(BYTES_OUT_ADDRESS, 32'(bytes_out), "BYTES_OUT");
    apb_expect(DROPPED_ADDRESS, dropped, "DROPPED");
    apb_expect(MATCHES_ADDRESS, match_tokens, "MATCHES");
    apb_expect(STATUS_ADDRESS, idle_status(), "STATUS");
  endtask

  task automatic send_blocks(input int stream, input int first, input int count);
    for (int block = first; block < first + count && block < stream_blocks[stream]; block++)
      ingress_items.push_back('{BLOCK_ITEM, stream, block, BEATS});
  endtask

  task automatic send_junk(input int beats);
    ingress_items.push_back('{JUNK_ITEM, 0, 0, beats});
  endtask

  task automatic wait_drained(input int limit);
    int start = cycle;
    while ((ingress_items.size() > 0 || expected.size() > 0 || frame_count != 0) && cycle < start + limit)
      @(negedge clk);
    if (ingress_items.size() > 0 || expected.size() > 0)
      fail($sformatf("%0d blocks did not leave the egress", expected.size() + ingress_items.size()));
    repeat (50)
      @(negedge clk);
  endtask

  task automatic wait_blocks_in(input int count, input int beats);
    while (!(blocks_in >= count && frame_count >= beats))
      @(negedge clk);
  endtask

  // a core reset from the next clk cycle, with the ingress moved on to the secondary stream
  task automatic reset_to_secondary(input int width, input int count);
    core_reset(width, count);
  endtask

  // access with its setup at the third pclk edge after the latest end of the core reset
  task automatic access_after_core_reset(input bit write, input logic [11:0] address, input logic [31:0] value);
    logic [31:0] read_value;
    bit error;
    int edges;
    realtime setup;
    while (cycle < rise_cycle + RESET_CLEAR_EDGE - 1)
      @(posedge clk);
    repeat (APB_CLEAR_EDGES - 1)
      @(posedge pclk);
    setup = $realtime;
    apb_transfer(write, address, value, read_value, error, edges);
    $display("APB access after the core reset: setup %0.1f ns after rst_n rose", setup + PCLK_NS / 2.0 - rise_time);
    if (error)
      fail("APB access at the third pclk edge after the core reset ended failed");
    else if (!write && read_value !== value)
      fail($sformatf("first read after the core reset gives %h, expected %h", read_value, value));
    if (write)
      apb_expect(address, value, "register written after the core reset");
  endtask

  realtime rise_time;
  always @(posedge rst_n)
    rise_time = $realtime;

  // test_mode is a static mode input: the flow's constraints leave paths from it untimed, so it
  // may change only while the core reset is asserted
  always @(test_mode)
    if (rst_n !== 1'b0)
      fail("test_mode changed while rst_n was not low");

  task automatic load_stream(input int stream, input string name);
    int offset = 0;
    for (int block = 0; block < MAX_BLOCKS; block++) begin
      primary_meta[block] = stream == 0 ? '0 : primary_meta[block];
      secondary_meta[block] = stream == 1 ? '0 : secondary_meta[block];
    end
    if (stream == 0) begin
      $readmemh({"tests/cases/", name, ".data.hex"}, primary_data);
      $readmemh({"tests/cases/", name, ".meta.hex"}, primary_meta);
      $readmemh({"tests/cases/", name, ".tokens.hex"}, primary_tokens);
    end
    else begin
      $readmemh({"tests/cases/", name, ".data.hex"}, secondary_data);
      $readmemh({"tests/cases/", name, ".meta.hex"}, secondary_meta);
      $readmemh({"tests/cases/", name, ".tokens.hex"}, secondary_tokens);
    end
    stream_blocks[stream] = 0;
    for (int block = 0; block < MAX_BLOCKS; block++) begin
      logic [95:0] line = meta_line(stream, block);
      if (meta_present(line))
        stream_blocks[stream] = block + 1;
      token_start[stream][block] = offset;
      if (!meta_raw(line))
        offset += meta_nwords(line);
    end
    if (stream_blocks[stream] == 0)
      fail({"no blocks in stream ", name});
  endtask

  // watchdog
  always @(posedge clk)
    if (cycle > watchdog_cycles) begin
      $display("ERROR cycle %0d: watchdog, %0d blocks out, %0d outstanding", cycle, blocks_out, expected.size());
      $display("BENCH FAIL");
      $finish;
    end

  // the long-run mean of a drained stream, from the last egress beat of block 15 to that of its
  // last block; the specification requires at least 6.2 bytes a cycle
  function automatic real stream_rate();
    int window_start = 15;
    int last = stream_blocks[0] - 1;
    return real'((last - window_start) * BLOCK_BYTES) / real'(block_out_cycle[last] - block_out_cycle[window_start]);
  endfunction

  // runs
  task automatic run_workload();
    real rate;
    logic [31:0] status;
    load_stream(0, "workload");
    send_blocks(0, 0, stream_blocks[0]);
    repeat (3000)
      @(negedge clk);
    apb_read(STATUS_ADDRESS, status);
    if (status[0] !== 1'b1 || status[31:8] !== '0)
      fail($sformatf("STATUS %h with blocks in flight", status));
    wait_drained(200000);
    rate = stream_rate();
    $display("FIGURE bytes_per_cycle %0.3f", rate);
    $display("FIGURE cycles %0d", last_egress_cycle - first_beat_cycle);
    if (rate < MIN_BYTES_PER_CYCLE)
      fail($sformatf("workload stream at %0.3f bytes a cycle, below %0.1f", rate, MIN_BYTES_PER_CYCLE));
    check_statistics();
  endtask

  task automatic run_stream(input string name, input int count);
    load_stream(0, name);
    send_blocks(0, 0, count);
    wait_drained(250000);
    $display("FIGURE cycles %0d", last_egress_cycle - first_beat_cycle);
    check_statistics();
    apb_write(CLEAR_ADDRESS, 32'd1);
    blocks_in = 0;
    blocks_out = 0;
    raw_blocks = 0;
    bytes_out = 0;
    dropped = 0;
    match_tokens = 0;
    check_statistics();
  endtask

  task automatic run_core_reset();
    logic [31:0] read_value;
    bit error;
    int edges;
    load_stream(0, "reset_before");
    load_stream(1, "reset_after");
    apb_write(SCRATCH_ADDRESS, 32'hA5A50001);
    apb_write(CTRL_ADDRESS, 32'h1);
    send_blocks(0, 0, stream_blocks[0]);
    wait_blocks_in(10, 60);
    fork
      reset_to_secondary(40, stream_blocks[1]);
      begin
        // accesses during the reset
        while (cycle < fall_cycle + 8)
          @(posedge clk);
        apb_transfer(1'b0, SCRATCH_ADDRESS, 32'd0, read_value, error, edges);
        if (!error)
          fail("APB read during the core reset ended without apb_pslverr");
        apb_transfer(1'b1, CTRL_ADDRESS, 32'h0, read_value, error, edges);
        if (!error || edges != 1)
          fail($sformatf("APB write while the core is in reset: error %b after %0d edges", error, edges));
      end
    join
    access_after_core_reset(1'b1, SCRATCH_ADDRESS, 32'h00C0FFEE);
    apb_expect(CTRL_ADDRESS, 32'h3, "CTRL");
    wait_drained(100000);
    check_statistics();
    if (dropped != 1)
      fail($sformatf("%0d partial blocks counted after the reset, expected 1", dropped));
  endtask

  task automatic run_apb_reset();
    logic [31:0] value;
    logic [31:0] read_value;
    bit error;
    int edges;
    realtime offsets [4] = '{2.0, PCLK_NS / 2.0 + 0.2, 3.0 * PCLK_NS, 6.0 * PCLK_NS};
    load_stream(0, "chained");
    ready_mode = 1;
    ready_percent = 90;
    send_blocks(0, 0, 12);
    value = 32'h5C000000;
    apb_write(SCRATCH_ADDRESS, value);
    apb_write(CTRL_ADDRESS, 32'h1);
    for (int trial = 0; trial < 4; trial++) begin
      logic [31:0] next = 32'h5C000001 + trial;
      fork
        apb_transfer(1'b1, SCRATCH_ADDRESS, next, read_value, error, edges);
        begin
          @(negedge pclk);
          #(offsets[trial]);
          apb_reset(6);
        end
      join
      if (edges >= 0)
        fail($sformatf("APB transfer completed across an APB reset, trial %0d", trial));

      // setup at the first pclk edge after the APB reset, or at the first edge the slave takes
      if (trial % 2 == 1)
        repeat (APB_RESET_EDGES - 1)
          @(posedge pclk);
      apb_late_edges = trial % 2 == 1 ? 0 : APB_RESET_EDGES - 1;
      apb_transfer(1'b0, SCRATCH_ADDRESS, 32'd0, read_value, error, edges);
      apb_late_edges = 0;
      if (error)
        fail($sformatf("first APB read after the APB reset failed after %0d edges", edges));
      if (trial == 0 && read_value !== value)
        fail($sformatf("write dropped before its setup phase took effect: SCRATCH %h", read_value));
      if (read_value !== value && read_value !== next)
        fail($sformatf("SCRATCH %h after an APB reset, expected %h or %h", read_value, value, next));
      if (read_value === next)
        $display("APB reset trial %0d: write performed", trial);
      else
        $display("APB reset trial %0d: write lost", trial);
      value = read_value;
      apb_expect(CTRL_ADDRESS, 32'h1, "CTRL");
      apb_expect(ID_ADDRESS, IDENTIFIER, "ID");
    end
    wait_drained(100000);
    check_statistics();
  endtask

  task automatic run_overlap();
    logic [31:0] read_value;
    bit error;
    int edges;
    load_stream(0, "reset_before");
    load_stream(1, "reset_after");
    ready_mode = 1;
    ready_percent = 80;
    send_blocks(0, 0, 6);

    // write meeting a long core reset
    repeat (4000)
      @(negedge clk);
    fork
      apb_transfer(1'b1, CTRL_ADDRESS, 32'h0, read_value, error, edges);
      begin
        @(negedge pclk);
        @(posedge pclk);
        #(PCLK_NS + 0.3);
        reset_to_secondary(20, 3);
      end
    join
    if (!error)
      fail("APB write meeting a core reset ended without apb_pslverr");
    access_after_core_reset(1'b0, CTRL_ADDRESS, 32'h3);

    // write meeting a three-cycle core reset
    repeat (3000)
      @(negedge clk);
    fork
      apb_transfer(1'b1, SCRATCH_ADDRESS, 32'hBEEF0002, read_value, error, edges);
      begin
        @(negedge pclk);
        @(posedge pclk);
        #0.5;
        reset_to_secondary(3, 3);
      end
    join
    if (!error)
      fail("APB write meeting a three-cycle core reset ended without apb_pslverr");
    access_after_core_reset(1'b0, SCRATCH_ADDRESS, 32'h0);

    // read meeting a core reset
    repeat (2000)
      @(negedge clk);
    fork
      apb_transfer(1'b0, ID_ADDRESS, 32'd0, read_value, error, edges);
      begin
        @(negedge pclk);
        @(posedge pclk);
        #(2.5 * PCLK_NS);
        reset_to_secondary(5, stream_blocks[1]);
      end
    join
    $display("APB read meeting a core reset: %s", error ? "error" : "done");
    if (error && read_value !== '0)
      fail("APB read meeting a core reset returned data with apb_pslverr");
    if (!error && read_value !== IDENTIFIER)
      fail("APB read meeting a core reset returned wrong data");
    access_after_core_reset(1'b1, SCRATCH_ADDRESS, 32'h11110003);
    wait_drained(100000);
    check_statistics();
  endtask

  task automatic run_partial();
    load_stream(0, "chained");
    ready_mode = 1;
    ready_percent = 85;
    ingress_idle_percent = 20;
    send_blocks(0, 0, 2);
    send_junk(5);
    send_blocks(0, 2, 1);
    send_junk(1);
    send_blocks(0, 3, 1);
    send_junk(127);
    ingress_items.push_back('{OPEN_BLOCK_ITEM, 0, 4, BEATS});
    send_junk(3);
    send_blocks(0, 5, 4);
    wait_drained(100000);
    if (dropped != 4)
      fail($sformatf("%0d partial blocks seen by the bench, expected 4", dropped));
    check_statistics();

    // A core reset clears every statistic, whichever cycle it meets a dropped block in. Each trial
    // sends a four-beat partial block and pulls rst_n low a cycle later than the trial before,
    // from the cycle after its first beat is taken, so that across the trials the reset meets
    // the drop before, during and after the ingress counts it. A last beat still waiting at the
    // reset is sent after it and counted then.
    ingress_idle_percent = 0;
    for (int trial = 0; trial < 8; trial++) begin
      int beats_before = ingress_beats;
      send_junk(4);
      while (ingress_beats < beats_before + 1)
        @(negedge clk);
      repeat (trial)
        @(negedge clk);
      core_reset(8, -1);
      while (cycle < rise_cycle + RESET_CLEAR_EDGE - 1)
        @(posedge clk);
      repeat (APB_CLEAR_EDGES - 1)
        @(posedge pclk);
      wait_drained(2000);
      $display("reset trial %0d: %0d partial blocks after the reset", trial, dropped);
      check_statistics();
    end
  endtask

  task automatic run_burst();
    load_stream(0, "workload");
    ready_mode = 1;
    ready_percent = 70;
    send_blocks(0, 0, 12);
    wait_drained(100000);
    repeat (5000)
      @(negedge clk);
    apb_expect(STATUS_ADDRESS, idle_status(), "STATUS");

    // ingress disabled between blocks
    apb_write(CTRL_ADDRESS, 32'h2);
    begin
      int beats_before = ingress_beats;
      ingress_idle_percent = 0;
      send_blocks(0, 12, 8);
      repeat (1500)
        @(negedge clk);
      if (ingress_beats != beats_before)
        fail("ingress beat taken with CTRL bit 0 low");
    end
    apb_write(CTRL_ADDRESS, 32'h1);
    wait_drained(100000);
    repeat (3000)
      @(negedge clk);
    apb_write(CTRL_ADDRESS, 32'h3);
    ready_mode = 0;
    send_blocks(0, 20, 8);
    wait_drained(100000);
    check_statistics();

    // A stream of random blocks that all leave raw crosses the lanes three times a block, as its
    // own block, as the next block's tail and as the raw send: 19.1 bytes a cycle at the required
    // rate, more than one lane carries. The stream opens with first set, so its block 0 is not
    // primed with the block before it.
    begin
      real rate;
      load_stream(0, "raw");
      send_blocks(0, 0, stream_blocks[0]);
      wait_drained(200000);
      rate = stream_rate();
      $display("raw stream at %0.3f bytes a cycle", rate);
      if (rate < MIN_BYTES_PER_CYCLE)
        fail($sformatf("raw stream at %0.3f bytes a cycle, below %0.1f", rate, MIN_BYTES_PER_CYCLE));
      check_statistics();
    end
  endtask

  // Each engine takes a raw block, then an unprimed block that reaches it idle. The rounds run
  // three times from a core reset, first with the engine clocks gated and then twice with them
  // running, the second time starting one cycle later so that the running clocks meet every block
  // at both phases of any two-cycle pattern. Gating changes no cycle count, so every egress beat
  // must leave at the same cycle after the start in all three passes.
  task automatic run_rounds();
    load_stream(0, "rounds");
    for (int pass = 0; pass < 3; pass++) begin
      if (pass > 0) begin
        core_reset(3, -1);
        access_after_core_reset(1'b1, CTRL_ADDRESS, 32'h1);
      end
      pass_start = rise_cycle + ROUNDS_START_EDGE + (pass == 2 ? 1 : 0);
      while (cycle < pass_start)
        @(negedge clk);
      timing_pass = pass;
      pass_beats = 0;
      pass_differs = 1'b0;
      send_blocks(0, 0, 8);
      wait_drained(100000);
      send_blocks(0, 8, 8);
      wait_drained(100000);
      timing_pass = -1;
      if (pass_beats != gated_beat_cycles.size())
        fail($sformatf("%0d egress beats in pass %0d, %0d with the engine clocks gated", pass_beats, pass,
                       gated_beat_cycles.size()));
      check_statistics();
    end
  endtask

  task automatic run_egress_reset();
    load_stream(0, "reset_before");
    load_stream(1, "reset_after");
    ready_mode = 1;
    ready_percent = 60;
    send_blocks(0, 0, stream_blocks[0]);

    // core reset with block 0 partly sent
    while (egress_beat < 8)
      @(negedge clk);
    reset_to_secondary(4, stream_blocks[1]);
    wait_drained(100000);
    check_statistics();
  endtask

  task automatic run_registers();
    logic [31:0] value;
    bit error;
    int edges;
    apb_expect(ID_ADDRESS, IDENTIFIER, "ID");
    apb_expect(CTRL_ADDRESS, 32'h3, "CTRL");
    apb_expect(STATUS_ADDRESS, IDLE_STATUS, "STATUS");
    apb_expect(CLEAR_ADDRESS, 32'h0, "CLEAR");
    apb_expect(SCRATCH_ADDRESS, 32'h0, "SCRATCH");
    check_statistics();
    for (int bit_index = 0; bit_index < 32; bit_index += 5) begin
      apb_write(SCRATCH_ADDRESS, 32'h1 << bit_index);
      apb_expect(SCRATCH_ADDRESS, 32'h1 << bit_index, "SCRATCH");
    end
    apb_write(SCRATCH_ADDRESS + 12'h3, 32'hFFFFFFFF);
    apb_expect(SCRATCH_ADDRESS, 32'hFFFFFFFF, "SCRATCH");
    apb_write(CTRL_ADDRESS, 32'hFFFFFFFC);
    apb_expect(CTRL_ADDRESS, 32'h0, "CTRL");
    apb_write(CTRL_ADDRESS, 32'hFFFFFFFF);
    apb_expect(CTRL_ADDRESS, 32'h3, "CTRL");
    apb_transfer(1'b1, ID_ADDRESS, 32'h0, value, error, edges);
    apb_transfer(1'b1, STATUS_ADDRESS, 32'hFFFFFFFF, value, error, edges);
    apb_transfer(1'b1, BLOCKS_IN_ADDRESS, 32'h12345678, value, error, edges);
    apb_transfer(1'b1, CLEAR_ADDRESS, 32'hFFFFFFFE, value, error, edges);
    apb_expect(ID_ADDRESS, IDENTIFIER, "ID");
    apb_expect(STATUS_ADDRESS, IDLE_STATUS, "STATUS");
    apb_expect(BLOCKS_IN_ADDRESS, 32'h0, "BLOCKS_IN");
    for (int index = 0; index < 4; index++) begin
      logic [11:0] address = index == 0 ? 12'h02C : index == 1 ? 12'h100 : index == 2 ? 12'h800 : 12'hFFC;
      logic [31:0] read_value;
      apb_transfer(1'b1, address, 32'hDEADBEEF, read_value, error, edges);
      if (error)
        fail($sformatf("APB write to unmapped %h gave an error", address));
      apb_transfer(1'b0, address, 32'd0, read_value, error, edges);
      if (error || read_value !== '0)
        fail($sformatf("unmapped %h reads %h, error %b", address, read_value, error));
    end
    apb_expect(SCRATCH_ADDRESS, 32'hFFFFFFFF, "SCRATCH");
    apb_expect(CTRL_ADDRESS, 32'h3, "CTRL");
    run_stream("mixed", 6);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("match_bytes=%d", match_bytes));
    $display("test %s", test_name);

    // both resets at the start
    #(7.3 * PCLK_NS);
    presetn = 1'b1;
    core_reset(1, -1);
    while (cycle < rise_cycle + FIRST_BEAT_EDGE)
      @(negedge clk);
    #(80.0);

    case (test_name)
      "workload": run_workload();
      "stalls": begin
        ready_mode = 2;
        ingress_idle_percent = 30;
        run_stream("mixed", MAX_BLOCKS);
      end
      "chained": begin
        ready_mode = 1;
        ready_percent = 70;
        ingress_idle_percent = 10;
        run_stream("chained", MAX_BLOCKS);
      end
      "periodic": begin
        ready_mode = 1;
        ready_percent = 80;
        run_stream("periodic", MAX_BLOCKS);
      end
      "core_reset": run_core_reset();
      "apb_reset": run_apb_reset();
      "overlap": run_overlap();
      "partial": run_partial();
      "burst": run_burst();
      "registers": run_registers();
      "rounds": run_rounds();
      "egress_reset": run_egress_reset();
      default: fail({"unknown test ", test_name});
    endcase

    $display("%0d errors", errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
