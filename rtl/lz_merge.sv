module lz_merge (
  input  logic         clk,
  input  logic         reset_in,
  input  logic         core_reset_next,
  input  logic         north_done,
  input  logic         north_raw,
  input  logic [12:0]  north_bytes,
  input  logic [8:0]   north_words,
  input  logic [11:0]  north_matches,
  input  logic         south_done,
  input  logic         south_raw,
  input  logic [12:0]  south_bytes,
  input  logic [8:0]   south_words,
  input  logic [11:0]  south_matches,
  input  logic         north_return_valid,
  input  logic [127:0] north_return_data,
  input  logic         south_return_valid,
  input  logic [127:0] south_return_data,
  input  logic         tap_valid_in,
  input  logic [127:0] tap_data_in,
  input  logic         tag_valid,
  input  logic [15:0]  tag_in,
  output logic [7:0]   stat_select,
  output logic [7:0]   drain_read,
  output logic [7:0]   drain_addr,
  output logic [7:0]   drain_release,
  output logic         raw_request,
  output logic         merge_done,
  output logic [3:0]   merge_block,
  output logic [1:0]   raw_credit,
  output logic         beat_out,
  output logic [5:0]   beat_bytes,
  output logic         block_out,
  output logic         block_raw,
  output logic [11:0]  block_matches,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [255:0] m_axis_tdata,
  output logic [31:0]  m_axis_tkeep,
  output logic         m_axis_tlast,
  output logic [16:0]  m_axis_tuser
);

  localparam logic [1:0] SETTLE = 2'd3;

  logic         reset_band;
  logic         reset_middle;
  logic         reset;
  logic         reset_north;
  logic         reset_south;
  logic         reset_events;
  logic [3:0]   block;
  logic [2:0]   engine;
  logic [7:0]   engine_select;
  logic         waiting;
  logic [1:0]   settle;
  logic         outcome_done;
  logic         outcome_raw;
  logic [12:0]  outcome_bytes;
  logic [8:0]   outcome_words;
  logic [11:0]  outcome_matches;
  logic         outcome_ready;
  logic         outcome_taken;
  logic         tag_write;
  logic [15:0]  tag_write_data;
  logic [15:0]  tag_table [16];
  logic [3:0]   tag_pointer;
  logic [3:0]   tag_index;
  logic [15:0]  tag_quarter [4];
  logic [1:0]   tag_quarter_index;
  logic [15:0]  tag_read;
  logic [15:0]  tag_east;
  logic [2:0]   block_age;

  logic         raw;
  logic [8:0]   words;
  logic [7:0]   beats;
  logic [31:0]  last_keep;
  logic [5:0]   last_bytes;
  logic [11:0]  match_count;
  logic [15:0]  tag;
  logic [8:0]   reads;
  logic [3:0]   drain_credit;
  logic [3:0]   credit_after_issue;

  logic         tap_valid_middle;
  logic [127:0] tap_data_middle;
  logic         tap_valid;
  logic [127:0] tap_data;
  logic         incoming_valid;
  logic         incoming_valid_0;
  logic         incoming_valid_1;
  logic         incoming_valid_2;
  logic         incoming_valid_3;
  logic [3:0]   incoming_copy;
  logic [127:0] incoming_data;
  logic [7:0]   entry;
  logic [8:0]   written;
  logic         beat_complete;
  logic [2:0]   beats_ready;
  logic [7:0]   beats_sent;
  logic [127:0] beat_low [4];
  logic [127:0] beat_high [4];
  logic         pop;
  logic         pop_last;
  logic [1:0]   pop_words;
  logic [255:0] pop_data;
  logic [31:0]  pop_keep;
  logic [5:0]   pop_bytes;
  logic         skid_valid;
  logic [255:0] skid_data;
  logic [31:0]  skid_keep;
  logic         skid_last;
  logic [16:0]  skid_user;
  logic [5:0]   skid_bytes;
  logic         egress_free;
  logic [5:0]   out_bytes;
  logic         egress_beat;
  logic         egress_block;
  logic [5:0]   egress_bytes;
  logic         finish;
  logic         drain_issue;

  // own copy of the band reset stages, kept apart from the bands' copies,
  // then one copy for each region so that no reset net spans the top
  (* keep *)
  always_ff @(posedge clk) begin
    reset_band <= reset_in;
    reset_middle <= reset_band;
    reset <= reset_middle;
    reset_north <= reset_middle;
    reset_south <= reset_middle;
    reset_events <= reset_middle;
  end

  assign engine = block[2:0];

  always_comb begin
    for (int e = 0; e < 8; e++) begin
      engine_select[e] = engine == 3'(e);
    end
  end

  // block tags in arrival order, written one cycle after they arrive so
  // that the write enables start next to the table
  always_ff @(posedge clk) begin
    if (reset_north) begin
      tag_write <= 1'b0;
      tag_pointer <= '0;
    end else begin
      tag_write <= tag_valid;
      if (tag_write) begin
        tag_pointer <= tag_pointer + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    tag_write_data <= tag_in;
  end

  always_ff @(posedge clk) begin
    if (tag_write) begin
      tag_table[tag_pointer] <= tag_write_data;
    end
  end

  // the table is read from a local copy of the block number, kept apart from
  // merge_block, which synthesis would otherwise share with the west-bound
  // events. The read is split in two registered four-way selections, since
  // the table lies where the tags arrive and a single sixteen-way read
  // crossed the array twice, then the word is registered once more on its
  // way east: four stages from the block number to tag_east. The block
  // number is stable for four cycles before the tag is taken (three settle
  // cycles and the outcome cycle, asserted below), and a tag is written at
  // least 128 cycles (a block's ingress) before its block's outcome.
  // Both registers carry keep: opt_merge folds a plain register into an equal
  // one that is kept, and with keep on tag_index alone synthesis still shared
  // it with merge_block, whose fanout then ran from the east band's table read
  // to the west band's event stage (the worst setup path at sign-off of 9d259f1).
  // Keep alone still let synthesis read the table through merge_block's two
  // low bits at 65861ce (sign-off's rtl check found the 64 tag_quarter
  // registers differing from the RTL register by register), so tag_index
  // also takes the north band's reset: it is then no longer a cell equal to
  // merge_block, and stays a register of its own
  (* keep *)
  always_ff @(posedge clk) begin
    if (reset_north) begin
      tag_index <= '0;
    end else begin
      tag_index <= block;
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      tag_quarter[q] <= tag_table[{2'(q), tag_index[1:0]}];
    end
    tag_quarter_index <= tag_index[3:2];
    tag_read <= tag_quarter[tag_quarter_index];
    tag_east <= tag_read;
  end

  // cycles since the block number last changed, saturating at seven, for
  // the assertion only
  always_ff @(posedge clk) begin
    if (reset || finish) begin
      block_age <= '0;
    end else if (block_age != 3'd7) begin
      block_age <= block_age + 3'd1;
    end
  end

  // tag_east reflects the block number four registers back
  always_ff @(posedge clk) begin
    if (!reset && outcome_taken) begin
      assert (block_age >= 3'd4)
        else $error("lz_merge: tag taken %0d cycles after the block number changed", block_age);
    end
  end

  // outcome of the selected engine, registered at the merge's input since
  // the south band is far away; only one band answers
  always_ff @(posedge clk) begin
    if (reset) begin
      outcome_done <= 1'b0;
    end else begin
      outcome_done <= north_done || south_done;
    end
  end

  always_ff @(posedge clk) begin
    outcome_raw <= north_raw || south_raw;
    outcome_bytes <= north_bytes | south_bytes;
    outcome_words <= north_words | south_words;
    outcome_matches <= north_matches | south_matches;
  end

  // block sequence: wait for the outcome, then drain or send raw
  assign outcome_ready = waiting && settle == 2'd0 && outcome_done;

  always_ff @(posedge clk) begin
    if (reset) begin
      block <= '0;
      waiting <= 1'b1;
      settle <= SETTLE;
    end else if (finish) begin
      block <= block + 4'd1;
      waiting <= 1'b1;
      settle <= SETTLE;
    end else if (waiting) begin
      // the selection takes three cycles to come back through the band
      if (settle != 2'd0) begin
        settle <= settle - 2'd1;
      end else if (outcome_done) begin
        waiting <= 1'b0;
      end
    end
  end

  // engine selection, one half at each band
  always_ff @(posedge clk) begin
    if (reset_north) begin
      stat_select[3:0] <= 4'd1;
    end else if (finish) begin
      stat_select[3:0] <= {stat_select[2:0], stat_select[7]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset_south) begin
      stat_select[7:4] <= 4'd0;
    end else if (finish) begin
      stat_select[7:4] <= stat_select[6:3];
    end
  end

  always_ff @(posedge clk) begin
    if (outcome_ready) begin
      raw <= outcome_raw;
      words <= outcome_raw ? 9'd256 : outcome_words;
      beats <= outcome_raw ? 8'd128 : outcome_words[8:1] + {7'd0, outcome_words[0]};
      last_bytes <= (outcome_raw || outcome_bytes[4:0] == 5'd0) ? 6'd32 : {1'b0, outcome_bytes[4:0]};
      for (int i = 0; i < 32; i++) begin
        last_keep[i] <= outcome_raw || outcome_bytes[4:0] == 5'd0 || i < outcome_bytes[4:0];
      end
    end
  end

  // match count and tag are needed only at the first beat or later, so they
  // are taken one cycle after the outcome, which the band still holds
  always_ff @(posedge clk) begin
    if (reset) begin
      outcome_taken <= 1'b0;
    end else begin
      outcome_taken <= outcome_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (outcome_taken) begin
      match_count <= outcome_matches;
      tag <= tag_east;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_events) begin
      raw_request <= 1'b0;
      merge_done <= 1'b0;
    end else begin
      raw_request <= outcome_ready && outcome_raw;
      // a compressed block no longer needs its slot, a raw one does until it is sent
      merge_done <= (outcome_ready && !outcome_raw) || (finish && raw);
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    merge_block <= block;
  end

  // drain reads, limited by free space in the beat buffer
  assign drain_issue = !waiting && !raw && reads != words && drain_credit != 4'd0;
  assign credit_after_issue = drain_credit - {3'd0, drain_issue};

  always_ff @(posedge clk) begin
    if (waiting) begin
      reads <= '0;
      drain_credit <= 4'd8;
    end else begin
      if (drain_issue) begin
        reads <= reads + 9'd1;
      end
      if (pop) begin
        drain_credit <= credit_after_issue + {2'd0, pop_words};
      end else begin
        drain_credit <= credit_after_issue;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_north) begin
      drain_read[3:0] <= '0;
      drain_release[3:0] <= '0;
    end else begin
      drain_read[3:0] <= drain_issue ? engine_select[3:0] : 4'd0;
      drain_release[3:0] <= finish ? engine_select[3:0] : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_south) begin
      drain_read[7:4] <= '0;
      drain_release[7:4] <= '0;
    end else begin
      drain_read[7:4] <= drain_issue ? engine_select[7:4] : 4'd0;
      drain_release[7:4] <= finish ? engine_select[7:4] : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    drain_addr <= reads[7:0];
  end

  // lane tap, two more registers after the band's copy to cross the array
  always_ff @(posedge clk) begin
    if (reset) begin
      tap_valid_middle <= 1'b0;
      tap_valid <= 1'b0;
    end else begin
      tap_valid_middle <= tap_valid_in;
      tap_valid <= tap_valid_middle;
    end
  end

  always_ff @(posedge clk) begin
    tap_data_middle <= tap_data_in;
    tap_data <= tap_data_middle;
  end

  // input stage next to the beat buffer for the tap and both returns
  // every source is zero when not valid, so the words are simply ORed, and
  // each beat has its own copy of the valid to keep the enables local
  (* keep *)
  always_ff @(posedge clk) begin
    if (reset) begin
      incoming_valid <= 1'b0;
      incoming_valid_0 <= 1'b0;
      incoming_valid_1 <= 1'b0;
      incoming_valid_2 <= 1'b0;
      incoming_valid_3 <= 1'b0;
    end else begin
      incoming_valid <= tap_valid || north_return_valid || south_return_valid;
      incoming_valid_0 <= tap_valid || north_return_valid || south_return_valid;
      incoming_valid_1 <= tap_valid || north_return_valid || south_return_valid;
      incoming_valid_2 <= tap_valid || north_return_valid || south_return_valid;
      incoming_valid_3 <= tap_valid || north_return_valid || south_return_valid;
    end
  end

  assign incoming_copy = {incoming_valid_3, incoming_valid_2, incoming_valid_1, incoming_valid_0};

  always_ff @(posedge clk) begin
    incoming_data <= tap_data | north_return_data | south_return_data;
  end

  // beat buffer, four beats filled a word at a time; entry is the one-hot
  // write position, low word of beat j at 2j and high word at 2j+1
  assign beat_complete = incoming_valid && (written[0] || written + 9'd1 == words);

  always_ff @(posedge clk) begin
    if (waiting) begin
      written <= '0;
      entry <= 8'd1;
    end else if (incoming_valid) begin
      written <= written + 9'd1;
      entry <= {entry[6:0], entry[7]};
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      if (incoming_copy[j] && entry[2*j]) begin
        beat_low[j] <= incoming_data;
      end
    end
  end

  // a low word clears the high half, which stays zero after an odd last word
  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      if (incoming_copy[j] && (entry[2*j] || entry[2*j+1])) begin
        beat_high[j] <= entry[2*j+1] ? incoming_data : '0;
      end
    end
  end

  // no word arrives before its block's outcome, and the buffer never overfills
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(waiting && incoming_valid));
      assert (beats_ready <= 3'd4);
    end
  end

  // beats leave the buffer into the egress stage whenever its skid entry is free
  assign pop = beats_ready != 3'd0 && !skid_valid;
  assign pop_last = beats_sent == beats - 8'd1;
  assign pop_words = (pop_last && words[0]) ? 2'd1 : 2'd2;
  assign pop_data = {beat_high[beats_sent[1:0]], beat_low[beats_sent[1:0]]};
  assign pop_keep = pop_last ? last_keep : '1;
  assign pop_bytes = pop_last ? last_bytes : 6'd32;

  always_ff @(posedge clk) begin
    if (reset || waiting) begin
      beats_ready <= '0;
      beats_sent <= '0;
    end else begin
      beats_ready <= beats_ready + {2'd0, beat_complete} - {2'd0, pop};
      if (pop) begin
        beats_sent <= beats_sent + 8'd1;
      end
    end
  end

  // egress stage of two entries: the output register and a skid entry that
  // takes a beat popped while the output is held, so tready reaches only
  // these registers
  // tvalid drops with the reset register in the west band, ahead of the
  // merge's own reset
  assign egress_free = !m_axis_tvalid || m_axis_tready;

  always_ff @(posedge clk) begin
    if (reset || core_reset_next) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast <= 1'b0;
      skid_valid <= 1'b0;
    end else if (egress_free) begin
      m_axis_tvalid <= skid_valid || pop;
      if (skid_valid) begin
        m_axis_tlast <= skid_last;
      end else if (pop) begin
        m_axis_tlast <= pop_last;
      end
      skid_valid <= 1'b0;
    end else if (pop) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (egress_free) begin
      if (skid_valid) begin
        m_axis_tdata <= skid_data;
        m_axis_tkeep <= skid_keep;
        m_axis_tuser <= skid_user;
        out_bytes <= skid_bytes;
      end else if (pop) begin
        m_axis_tdata <= pop_data;
        m_axis_tkeep <= pop_keep;
        m_axis_tuser <= {raw, tag};
        out_bytes <= pop_bytes;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      skid_data <= pop_data;
      skid_keep <= pop_keep;
      skid_last <= pop_last;
      skid_user <= {raw, tag};
      skid_bytes <= pop_bytes;
    end
  end

  // a beat is never popped into a full egress stage
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(pop && skid_valid));
    end
  end

  // egress handshake registered at the east edge; the block sequence,
  // releases and statistics follow it one cycle later
  always_ff @(posedge clk) begin
    if (reset) begin
      egress_beat <= 1'b0;
      egress_block <= 1'b0;
    end else begin
      egress_beat <= m_axis_tvalid && m_axis_tready;
      egress_block <= m_axis_tvalid && m_axis_tready && m_axis_tlast;
    end
  end

  always_ff @(posedge clk) begin
    egress_bytes <= out_bytes;
  end

  assign finish = egress_block;

  // events for the credits and statistics in the west band
  always_ff @(posedge clk) begin
    if (reset_events) begin
      raw_credit <= '0;
      beat_out <= 1'b0;
      block_out <= 1'b0;
    end else begin
      raw_credit <= (pop && raw) ? 2'd2 : 2'd0;
      beat_out <= egress_beat;
      block_out <= egress_block;
    end
  end

  always_ff @(posedge clk) begin
    beat_bytes <= egress_bytes;
    block_raw <= raw;
    block_matches <= match_count;
  end

endmodule
