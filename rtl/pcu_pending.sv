module pcu_pending #(
  parameter int PENDING_ENTRIES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        release_valid,
  input  logic [10:0] release_amplitude,
  input  logic [9:0]  release_peak_x,
  input  logic [15:0] release_peak_line,
  input  logic [15:0] release_window_line,
  input  logic [9:0]  release_window_x,
  input  logic [22:0] position,
  input  logic [10:0] dmax,
  output logic        offer_valid,
  output logic [63:0] offer_header,
  output logic [15:0] offer_window_line,
  output logic [9:0]  offer_window_x,
  input  logic        offer_take,
  output logic [4:0]  drop_count
);

  localparam int PAIRS = PENDING_ENTRIES * (PENDING_ENTRIES - 1) / 2;

  function automatic int pair_index(int first, int second);
    return first * PENDING_ENTRIES - first * (first + 1) / 2 + second - first - 1;
  endfunction

  logic [PENDING_ENTRIES-1:0] entry_valid;
  logic [PENDING_ENTRIES-1:0] entry_complete;
  logic [PENDING_ENTRIES-1:0] entry_late;
  logic [62:0]                entry_header [PENDING_ENTRIES];
  logic [PAIRS-1:0]           pair_older;
  logic                       position_parity;

  // entry age
  // pair_older holds, for entries i < j, whether i was released before j
  logic [PENDING_ENTRIES-1:0] released_before [PENDING_ENTRIES];

  always_comb begin
    for (int i = 0; i < PENDING_ENTRIES; i++) begin
      for (int j = 0; j < PENDING_ENTRIES; j++) begin
        if (j < i) begin
          released_before[i][j] = pair_older[pair_index(j, i)];
        end else if (j > i) begin
          released_before[i][j] = ~pair_older[pair_index(i, j)];
        end else begin
          released_before[i][j] = 1'b0;
        end
      end
    end
  end

  // completion and deadline flags
  // the late flag is registered for K + 1 and acted on when K steps, which
  // is exact only because K advances by at most one word per cycle.
  logic [22:0]                complete_base;
  logic [22:0]                deadline_base;
  logic [PENDING_ENTRIES-1:0] complete_now;
  logic [PENDING_ENTRIES-1:0] late_now;

  // 896 is seven lines, and 1999 is 2048 - 48 less the word of look-ahead
  assign complete_base = position - 23'd896;
  assign deadline_base = position + 23'(dmax) - 23'd1999;

  always_comb begin
    for (int i = 0; i < PENDING_ENTRIES; i++) begin
      logic [22:0] window_word;
      logic [22:0] complete_margin;
      logic [22:0] late_margin;
      // 128 * WL + WX / 8 is a bit slice of the header
      window_word = entry_header[i][62:40];
      complete_margin = window_word + 23'(|entry_header[i][39:37]) - complete_base;
      late_margin = window_word - deadline_base;
      complete_now[i] = complete_margin[22];
      late_now[i] = late_margin[22];
    end
  end

  // oldest complete entry
  logic                       position_step;
  logic [PENDING_ENTRIES-1:0] expiring;
  logic [PENDING_ENTRIES-1:0] eligible;
  logic [PENDING_ENTRIES-1:0] selected;

  assign position_step = position[0] ^ position_parity;
  assign expiring = entry_valid & entry_late & {PENDING_ENTRIES{position_step}};
  assign eligible = entry_valid & entry_complete & ~expiring;

  always_comb begin
    for (int i = 0; i < PENDING_ENTRIES; i++) begin
      selected[i] = eligible[i] & ~|(eligible & released_before[i]);
    end
  end

  // offer
  always_comb begin
    offer_header = '0;
    for (int i = 0; i < PENDING_ENTRIES; i++) begin
      offer_header[62:0] = offer_header[62:0] | ({63{selected[i]}} & entry_header[i]);
    end
  end

  assign offer_valid = |eligible & ~flush;
  assign offer_window_line = offer_header[62:47];
  assign offer_window_x = offer_header[46:37];

  // allocation, lowest free entry
  logic [PENDING_ENTRIES-1:0] free_entries;
  logic [PENDING_ENTRIES-1:0] allocate;
  logic                       table_full;
  logic                       release_accept;

  assign free_entries = ~entry_valid;
  assign table_full = &entry_valid;
  assign release_accept = release_valid & ~flush & ~table_full;

  always_comb begin
    for (int i = 0; i < PENDING_ENTRIES; i++) begin
      allocate[i] = release_accept & free_entries[i];
      for (int j = 0; j < i; j++) begin
        allocate[i] = allocate[i] & ~free_entries[j];
      end
    end
  end

  // removal and drops
  logic [PENDING_ENTRIES-1:0] taken;
  logic [PENDING_ENTRIES-1:0] dropped;
  logic                       release_dropped;
  logic [4:0]                 drop_total;

  assign taken = selected & {PENDING_ENTRIES{offer_take}};
  assign dropped = flush ? entry_valid : expiring;
  assign release_dropped = release_valid & (flush | table_full);

  always_comb begin
    drop_total = 5'(release_dropped);
    for (int i = 0; i < PENDING_ENTRIES; i++) begin
      drop_total = drop_total + 5'(dropped[i]);
    end
  end

  // state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_complete <= '0;
      entry_late <= '0;
      pair_older <= '0;
      position_parity <= 1'b0;
      drop_count <= '0;
    end else begin
      entry_valid <= (entry_valid & ~taken & ~dropped) | allocate;
      entry_complete <= complete_now & ~allocate;
      entry_late <= late_now & ~allocate;
      position_parity <= position[0];
      drop_count <= drop_total;
      for (int i = 0; i < PENDING_ENTRIES; i++) begin
        for (int j = i + 1; j < PENDING_ENTRIES; j++) begin
          if (allocate[j]) begin
            pair_older[pair_index(i, j)] <= 1'b1;
          end else if (allocate[i]) begin
            pair_older[pair_index(i, j)] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < PENDING_ENTRIES; i++) begin
      if (allocate[i]) begin
        entry_header[i] <= {release_window_line, release_window_x, release_peak_line, release_peak_x, release_amplitude};
      end
    end
  end

endmodule
