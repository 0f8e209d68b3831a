module pcu_merge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic        flush,
  input  logic [3:0]  first_line,
  input  logic [3:0]  flag_valid,
  input  logic [3:0]  flag_sol,
  input  logic [31:0] flag_mask,
  input  logic [43:0] flag_amp,
  input  logic [11:0] flag_index,
  output logic [22:0] position,
  output logic        release_valid,
  output logic [10:0] release_amplitude,
  output logic [9:0]  release_peak_x,
  output logic [15:0] release_peak_line,
  output logic [15:0] release_window_line,
  output logic [9:0]  release_window_x
);

  typedef struct packed {
    logic [15:0] window_line;
    logic [15:0] peak_line;
    logic [9:0]  peak_x;
    logic [10:0] amplitude;
  } peak_t;

  function automatic logic better(input peak_t challenger, input peak_t holder);
    better = {challenger.amplitude, ~challenger.peak_line, ~challenger.peak_x}
           > {holder.amplitude, ~holder.peak_line, ~holder.peak_x};
  endfunction

  // peaks seen in line L are at most three lines old, so two line bits give the age
  function automatic logic expired(input logic [1:0] line, input peak_t peak);
    logic [1:0] age;
    age = line - peak.peak_line[1:0];
    expired = age == 2'd3;
  endfunction

  logic        clear;
  logic        running;
  logic        accept;
  logic [15:0] line_count;
  logic [6:0]  group_count;
  logic        end_of_line;
  logic        before_first;
  logic        early;

  assign clear = start | flush;
  assign accept = flag_valid[0] & running;
  assign end_of_line = &group_count;
  assign position = {line_count, group_count};

  // capture position
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      line_count <= '0;
      group_count <= '0;
      before_first <= 1'b0;
      early <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      line_count <= '0;
      group_count <= '0;
      before_first <= first_line != 4'd0;
      early <= 1'b1;
    end else if (flush) begin
      running <= 1'b0;
    end else if (accept) begin
      group_count <= group_count + 7'd1;
      if (end_of_line) begin
        line_count <= line_count + 16'd1;
        before_first <= before_first & (line_count[3:0] + 4'd1 != first_line);
        early <= early & (line_count[4:0] + 5'd1 != {1'b0, first_line} + 5'd3);
      end
    end
  end

  // last two closes
  logic        closed_written;
  logic        closed_parity;
  logic [6:0]  closed_first;
  logic [6:0]  closed_last;
  peak_t       closed_peak;
  logic        older_written;
  logic        older_parity;
  logic [6:0]  older_first;
  logic [6:0]  older_last;
  peak_t       older_peak;
  logic        table_write;

  // previous-line lookup, made two words ahead so that the table read is back for the join
  logic [127:0] coverage [2];
  logic [6:0]   ahead_group;
  logic [6:0]   before_group;
  logic         ahead_wrap;
  logic         source_parity;
  logic [1:0]   ahead_bank;
  logic [1:0]   before_bank;
  logic         recent_source;
  logic         covered_ahead;
  logic         covered_before;
  logic         start_ahead;
  logic         next_covered;
  logic         next_start;
  logic         after_covered;
  logic         after_start;
  logic         read_enable;
  logic [7:0]   read_address;

  assign ahead_wrap = &group_count[6:1];
  assign source_parity = ~(line_count[0] ^ ahead_wrap);
  assign ahead_bank = {coverage[1][ahead_group], coverage[0][ahead_group]};
  assign before_bank = {coverage[1][before_group], coverage[0][before_group]};
  assign recent_source = closed_written & (closed_parity == source_parity);
  assign covered_ahead = ahead_bank[source_parity]
                       | (recent_source & (closed_first <= ahead_group) & (ahead_group <= closed_last));
  assign covered_before = (ahead_group != 7'd0)
                        & (before_bank[source_parity]
                           | (recent_source & (closed_first <= before_group) & (before_group <= closed_last)));
  assign start_ahead = covered_ahead & ~covered_before;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahead_group <= 7'd2;
      before_group <= 7'd1;
    end else if (start) begin
      ahead_group <= 7'd2;
      before_group <= 7'd1;
    end else if (accept) begin
      ahead_group <= ahead_group + 7'd1;
      before_group <= before_group + 7'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_covered <= 1'b0;
      next_start <= 1'b0;
      after_covered <= 1'b0;
      after_start <= 1'b0;
      read_enable <= 1'b0;
    end else if (clear) begin
      next_covered <= 1'b0;
      next_start <= 1'b0;
      after_covered <= 1'b0;
      after_start <= 1'b0;
      read_enable <= 1'b0;
    end else begin
      read_enable <= accept & start_ahead & (ahead_group != 7'd127);
      if (accept) begin
        next_covered <= after_covered;
        next_start <= after_start;
        after_covered <= covered_ahead;
        after_start <= start_ahead;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      read_address <= {source_parity, ahead_group};
    end
  end

  // channel combine
  logic [3:0]  channel_flagged;
  logic [13:0] channel_key [4];
  logic        low_pick;
  logic        high_pick;
  logic        final_pick;
  logic [13:0] low_key;
  logic [13:0] high_key;
  logic [13:0] best_key;
  peak_t       candidate;

  for (genvar channel = 0; channel < 4; channel++) begin : g_channel
    assign channel_flagged[channel] = |flag_mask[8*channel +: 8];
    assign channel_key[channel] = {flag_amp[11*channel +: 11], ~flag_index[3*channel +: 3]};
  end

  assign low_pick = channel_flagged[1] & (~channel_flagged[0] | (channel_key[1] > channel_key[0]));
  assign high_pick = channel_flagged[3] & (~channel_flagged[2] | (channel_key[3] > channel_key[2]));
  assign low_key = low_pick ? channel_key[1] : channel_key[0];
  assign high_key = high_pick ? channel_key[3] : channel_key[2];
  assign final_pick = (|channel_flagged[3:2]) & (~(|channel_flagged[1:0]) | (high_key > low_key));
  assign best_key = final_pick ? high_key : low_key;

  assign candidate.amplitude = best_key[13:3];
  assign candidate.peak_x = {group_count, ~best_key[2:0]};
  assign candidate.peak_line = line_count;
  assign candidate.window_line = early ? {12'd0, first_line} : line_count - 16'd3;

  logic        combine_valid;
  logic        combine_flagged;
  logic        combine_covered;
  logic        combine_start;
  logic [6:0]  combine_group;
  logic        combine_corner;
  logic [1:0]  combine_line;
  peak_t       combine_peak;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      combine_valid <= 1'b0;
    end else begin
      combine_valid <= accept & ~clear;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      combine_flagged <= (|channel_flagged) & ~before_first;
      combine_covered <= next_covered;
      combine_start <= next_start;
      combine_group <= group_count;
      combine_corner <= end_of_line;
      combine_line <= line_count[1:0];
      combine_peak <= candidate;
    end
  end

  // join with the previous-line record
  logic [63:0] table_read_data;
  peak_t       table_peak;
  peak_t       corner_peak;
  peak_t       stored_peak;
  logic        closed_hit;
  logic        older_hit;
  peak_t       previous_peak;
  logic        previous_present;
  logic        closed_better;
  logic        older_better;
  logic        stored_better;
  logic        choose_previous;

  assign closed_hit = closed_written & (closed_parity != combine_line[0])
                    & (closed_first <= combine_group) & (combine_group <= closed_last);
  assign older_hit = older_written & (older_parity != combine_line[0])
                   & (older_first <= combine_group) & (combine_group <= older_last);
  // a record that starts at group 127 is kept from its close instead of being
  // read back, because the read for group 0 of the next line comes one word
  // later and would overwrite it during a valid gap
  assign stored_peak = combine_corner ? corner_peak : table_peak;
  assign previous_peak = closed_hit ? closed_peak : (older_hit ? older_peak : stored_peak);
  assign previous_present = combine_start | closed_hit | older_hit;
  assign closed_better = better(closed_peak, combine_peak);
  assign older_better = better(older_peak, combine_peak);
  assign stored_better = better(stored_peak, combine_peak);
  assign choose_previous = previous_present
                         & (~combine_flagged
                            | (closed_hit ? closed_better : (older_hit ? older_better : stored_better)));

  logic        join_valid;
  logic        join_flagged;
  logic        join_used;
  logic        join_incoming;
  logic        join_expired;
  logic [6:0]  join_group;
  logic [1:0]  join_line;
  peak_t       join_peak;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      join_valid <= 1'b0;
    end else begin
      join_valid <= combine_valid & ~clear;
    end
  end

  always_ff @(posedge clk) begin
    if (combine_valid) begin
      join_flagged <= combine_flagged;
      join_used <= combine_flagged | combine_covered | closed_hit | older_hit;
      join_incoming <= combine_flagged | previous_present;
      join_expired <= choose_previous & expired(combine_line, previous_peak);
      join_group <= combine_group;
      join_line <= combine_line;
      join_peak <= choose_previous ? previous_peak : combine_peak;
    end
  end

  // run merge
  logic        record_open;
  logic        record_flagged;
  logic [6:0]  record_first;
  logic [6:0]  record_last;
  peak_t       record_peak;
  logic        carry;
  logic        held_valid;
  peak_t       held_peak;

  logic        line_done;
  logic        used;
  logic        merging;
  logic        take;
  logic        record_expired;
  peak_t       next_peak;
  logic        next_expired;
  logic        continuing;
  logic        next_flagged;
  logic [6:0]  next_first;
  logic [6:0]  next_last;
  logic        close_old;
  logic        close_new;
  logic        closing;
  peak_t       closing_peak;
  logic        closing_flagged;
  logic [6:0]  closing_first;
  logic [6:0]  closing_last;
  logic        closing_written;
  logic        release_now;
  logic        hold_now;
  logic        held_emit;

  // a previous-line record that starts at group 0 and closes at group 127 is
  // still in the loop when group 0 of the next line arrives, so it is carried
  // over instead of read back
  assign line_done = &join_group;
  assign used = join_used | carry;
  assign merging = record_open | carry;
  assign take = join_incoming & (~merging | better(join_peak, record_peak));
  assign record_expired = expired(join_line, record_peak);
  assign next_peak = take ? join_peak : record_peak;
  assign next_expired = take ? join_expired : record_expired;

  assign continuing = record_open & record_flagged;
  assign next_flagged = continuing | join_flagged;
  assign next_first = continuing ? record_first : join_group;
  assign next_last = join_flagged ? join_group : record_last;

  assign close_old = join_valid & record_open & ~used;
  assign close_new = join_valid & used & line_done;
  assign closing = close_old | close_new;
  assign closing_peak = close_new ? next_peak : record_peak;
  assign closing_flagged = close_new ? next_flagged : record_flagged;
  assign closing_first = close_new ? next_first : record_first;
  assign closing_last = close_new ? next_last : record_last;
  assign closing_written = closing_flagged & ~(close_new ? next_expired : record_expired);

  // an expired record waits for the next run or the line end, to keep releases in scan order
  assign release_now = closing & ~closing_written & (~closing_flagged | line_done);
  assign hold_now = close_old & record_flagged & record_expired & ~line_done;
  assign held_emit = join_valid & held_valid & (join_flagged | line_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_open <= 1'b0;
      carry <= 1'b0;
      held_valid <= 1'b0;
      table_write <= 1'b0;
      closed_written <= 1'b0;
      older_written <= 1'b0;
    end else if (clear) begin
      record_open <= 1'b0;
      carry <= 1'b0;
      held_valid <= 1'b0;
      table_write <= 1'b0;
      closed_written <= 1'b0;
      older_written <= 1'b0;
    end else begin
      table_write <= closing & closing_written;
      if (join_valid) begin
        record_open <= used & ~line_done;
        carry <= closing & closing_written & line_done & (closing_first == 7'd0);
        if (hold_now) begin
          held_valid <= 1'b1;
        end else if (held_emit) begin
          held_valid <= 1'b0;
        end
        if (closing) begin
          closed_written <= closing_written;
          older_written <= closed_written & ~(line_done & (closed_parity != join_line[0]));
        end else if (line_done) begin
          closed_written <= closed_written & (closed_parity == join_line[0]);
          older_written <= older_written & (older_parity == join_line[0]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (join_valid & used) begin
      record_flagged <= next_flagged;
      record_first <= next_first;
      record_last <= next_last;
      record_peak <= next_peak;
    end
    if (hold_now) begin
      held_peak <= record_peak;
    end
    if (closing & line_done) begin
      corner_peak <= closing_peak;
    end
    if (closing) begin
      closed_parity <= join_line[0];
      closed_first <= closing_first;
      closed_last <= closing_last;
      closed_peak <= closing_peak;
      older_parity <= closed_parity;
      older_first <= closed_first;
      older_last <= closed_last;
      older_peak <= closed_peak;
    end
  end

  // coverage banks, one per line parity
  logic [127:0] written_span;

  assign written_span = ({128{1'b1}} << closed_first) & ({128{1'b1}} >> (7'd127 - closed_last));

  for (genvar parity = 0; parity < 2; parity++) begin : g_bank
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        coverage[parity] <= '0;
      end else if (clear) begin
        coverage[parity] <= '0;
      end else if (accept & end_of_line & (line_count[0] != parity[0])) begin
        coverage[parity] <= '0;
      end else if (table_write & (closed_parity == parity[0])) begin
        coverage[parity] <= coverage[parity] | written_span;
      end
    end
  end

  // merge table
  logic [63:0] table_write_data;

  assign table_write_data = {11'd0, closed_peak};

  pcu_sram_2p256x32 u_table_low (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable (table_write),
    .write_addr   ({closed_parity, closed_first}),
    .write_data   (table_write_data[31:0]),
    .read_enable  (read_enable),
    .read_addr    (read_address),
    .read_data    (table_read_data[31:0])
  );

  pcu_sram_2p256x32 u_table_high (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable (table_write),
    .write_addr   ({closed_parity, closed_first}),
    .write_data   (table_write_data[63:32]),
    .read_enable  (read_enable),
    .read_addr    (read_address),
    .read_data    (table_read_data[63:32])
  );

  always_ff @(posedge clk) begin
    table_peak <= table_read_data[52:0];
  end

  // release queue
  // at a line end a record left untouched up to group 126 goes before the held
  // record, and the held record goes before the one closing at group 127
  logic [1:0] queue_count;
  peak_t      queue_entry [2];
  logic       queue_kept;
  logic [1:0] queue_pushes;
  peak_t      first_event;
  peak_t      second_event;

  assign queue_kept = queue_count == 2'd2;
  assign queue_pushes = {1'b0, held_emit} + {1'b0, release_now};
  assign first_event = (held_emit & ~close_old) ? held_peak : closing_peak;
  assign second_event = close_old ? held_peak : closing_peak;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
      release_valid <= 1'b0;
    end else if (clear) begin
      queue_count <= '0;
      release_valid <= 1'b0;
    end else begin
      queue_count <= {1'b0, queue_kept} + queue_pushes;
      release_valid <= queue_count != 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_kept) begin
      queue_entry[0] <= queue_entry[1];
      queue_entry[1] <= first_event;
    end else begin
      queue_entry[0] <= first_event;
      queue_entry[1] <= second_event;
    end
  end

  always_ff @(posedge clk) begin
    release_amplitude <= queue_entry[0].amplitude;
    release_peak_x <= queue_entry[0].peak_x;
    release_peak_line <= queue_entry[0].peak_line;
    release_window_line <= queue_entry[0].window_line;
    if (queue_entry[0].peak_x < 10'd3) begin
      release_window_x <= 10'd0;
    end else if (queue_entry[0].peak_x > 10'd1019) begin
      release_window_x <= 10'd1016;
    end else begin
      release_window_x <= queue_entry[0].peak_x - 10'd3;
    end
  end

  // two releases come together only at a line end and the next one is at
  // least two words later, so two entries are enough
  assert property (@(posedge clk) disable iff (!rst_n) !(queue_kept && (queue_pushes == 2'd2)));
  assert property (@(posedge clk) disable iff (!rst_n) !(held_emit && close_old && !release_now));
  assert property (@(posedge clk) disable iff (!rst_n)
                   !(read_enable && table_write && (read_address == {closed_parity, closed_first})));
  assert property (@(posedge clk) disable iff (!rst_n) !(accept && (flag_sol[0] != (group_count == 7'd0))));

endmodule
