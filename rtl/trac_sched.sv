module trac_sched
  import trac_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             ent_valid,
  output logic             ent_ready,
  input  window_t          ent_win,
  input  logic [11:0]      ent_bottom,
  input  logic             frame_start,
  input  logic [11:0]      wr_seq,
  input  logic             wr_row_event,
  input  logic             wr_word_event,
  input  logic [8:0]       wr_words,
  input  logic             wr_half,
  input  logic             wr_event,
  input  logic [7:0]       wr_event_word,
  input  logic             wr_event_lower,
  input  logic [7:0]       hold_word,
  output logic             early_need,
  output logic             rd_valid,
  output logic [7:0]       rd_word,
  output logic [2:0]       rd_rot,
  output logic [LANES-1:0] rd_lanes,
  input  logic             rd_slot,
  output logic [LANES-1:0] lane_assign,
  output window_t          assign_win,
  output logic [LANES-1:0] lane_abort,
  input  logic [LANES-1:0] lane_busy,
  output logic [4:0]       drop_inc
);

  localparam int ENTRIES = 16;
  localparam int PAIRS = ENTRIES * (ENTRIES - 1) / 2;

  // position of the pair (row, column), row < column, in the order vector
  function automatic int pair_index(input int row, input int column);
    return row * (2 * ENTRIES - row - 1) / 2 + column - row - 1;
  endfunction

  // one-hot of the candidate that ranks ahead of every other candidate
  function automatic logic [ENTRIES-1:0] first_of(
    input logic [ENTRIES-1:0]              candidates,
    input logic [ENTRIES-1:0][ENTRIES-1:0] rank
  );
    logic [ENTRIES-1:0] result;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      result[entry] = candidates[entry];
      for (int other = 0; other < ENTRIES; other++) begin
        if (other != entry) begin
          result[entry] = result[entry] & (~candidates[other] | rank[entry][other]);
        end
      end
    end
    return result;
  endfunction

  // a lone first half of a word leaves columns 4w + 2 and 4w + 3 in place, so
  // it does not reach a window that needs only those columns of that word.
  function automatic logic overwrites(
    input logic       lower,
    input logic [7:0] word,
    input logic [7:0] next,
    input logic       upper
  );
    return (word > next) | ((word == next) & ~(lower & upper));
  endfunction

  // entry contents, written at fill
  logic [2:0]  entry_frame  [ENTRIES];
  logic [9:0]  entry_ox     [ENTRIES];
  logic [9:0]  entry_oy     [ENTRIES];
  logic [17:0] entry_px     [ENTRIES];
  logic [17:0] entry_py     [ENTRIES];
  logic [11:0] entry_thr    [ENTRIES];
  logic [15:0] entry_glim   [ENTRIES];
  logic [11:0] entry_bottom [ENTRIES];
  logic [7:0]  entry_last   [ENTRIES];

  // entry progress
  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_settled;
  logic [ENTRIES-1:0] entry_current;
  logic [ENTRIES-1:0] entry_passed;
  logic [7:0]         entry_next      [ENTRIES];
  logic [ENTRIES-1:0] entry_landed;
  logic [1:0]         entry_remaining [ENTRIES];
  logic [LANES-1:0]   entry_lane      [ENTRIES];

  // fill and ordering
  logic [ENTRIES-1:0]              fill_select;
  logic                            fill_now;
  logic                            fill_take;
  logic                            fill_late;
  logic [9:0]                      fill_column;
  logic [11:0]                     fill_distance;
  logic                            fill_current;
  logic                            fill_passed;
  logic                            settle_valid;
  logic [3:0]                      settle_index;
  logic [11:0]                     settle_bottom;
  logic [7:0]                      settle_last;
  logic [ENTRIES-1:0]              settle_ahead;
  logic [PAIRS-1:0]                order;
  logic [ENTRIES-1:0][ENTRIES-1:0] ahead;

  // per-entry status
  logic [ENTRIES-1:0] row_match;
  logic [ENTRIES-1:0] last_slab;
  logic [ENTRIES-1:0] last_in_lower;
  logic [ENTRIES-1:0] has_lane;
  logic [ENTRIES-1:0] reading;
  logic [ENTRIES-1:0] readable;
  logic [ENTRIES-1:0] waiting;
  logic [ENTRIES-1:0] matches_pick;
  logic [ENTRIES-1:0] pick_sharers;
  logic [ENTRIES-1:0] candidate;
  logic [ENTRIES-1:0] holding_candidate;
  logic [ENTRIES-1:0] arriving_candidate;
  logic [ENTRIES-1:0] beats_holding;
  logic [ENTRIES-1:0] holding_first;
  logic               arriving_first;
  logic [7:0]         holding_word;
  logic [7:0]         arriving_word;
  logic               holding_upper;
  logic               arriving_upper;
  logic [11:0]        holding_bottom;
  logic [11:0]        arriving_bottom;
  logic [ENTRIES-1:0] share;
  logic [ENTRIES-1:0] share_kept;
  logic [ENTRIES-1:0] commit;
  logic [ENTRIES-1:0] release_entry;
  logic [ENTRIES-1:0] drop;
  logic [ENTRIES-1:0] need_lower;
  logic [ENTRIES-1:0] upper_only;

  // selection stage
  logic [ENTRIES-1:0] select_one;
  logic [7:0]         select_word;
  logic               select_upper;
  logic [11:0]        select_bottom;
  logic               select_any;
  logic               select_load;
  logic               pick_valid;
  logic               pick_fresh;
  logic [ENTRIES-1:0] pick_one;
  logic [7:0]         pick_word;
  logic               pick_upper;
  logic [11:0]        pick_bottom;
  logic [2:0]         pick_rot;
  logic               pick_alive;
  logic               pick_move;
  logic               pick_vacate;
  logic               pick_kill;

  // read request
  logic [ENTRIES-1:0] request_members;
  logic [ENTRIES-1:0] request_last;
  logic [ENTRIES-1:0] request_upper;
  logic [ENTRIES-1:0] request_members_next;
  logic [ENTRIES-1:0] request_last_next;
  logic [ENTRIES-1:0] request_upper_next;
  logic [LANES-1:0]   request_lanes_next;
  logic               request_accept;
  logic [ENTRIES-1:0] request_kill;
  logic               request_trim;
  logic               request_cancel;
  logic               request_vacate;

  // lanes
  logic [ENTRIES-1:0] assign_one;
  logic [LANES-1:0]   lane_held;
  logic [LANES-1:0]   lane_free;
  logic [LANES-1:0]   lane_choice;
  logic               lane_open;
  logic               assign_open;
  logic               assign_go;
  logic [LANES-1:0]   abort_next;
  logic [4:0]         drop_count;
  window_t            assign_next;

  // clocks
  logic root_clock;
  logic root_enable;
  logic trunk_enable;
  logic [ENTRIES-1:0] entry_busy;
  logic control_clock;
  logic [ENTRIES-1:0] entry_active;
  logic settle_clock;
  logic order_clock;
  logic pick_clock;
  logic match_clock;
  logic request_clock;
  logic assign_clock;

  // fill from the predictor
  assign ent_ready     = ~entry_valid[ent_win.star] & ~frame_start;
  assign fill_now      = ent_valid & ent_ready;
  assign fill_column   = ent_win.ox + 10'd7;
  assign fill_distance = wr_seq - ent_bottom;
  assign fill_current  = (fill_distance == 12'd0);
  assign fill_passed   = (fill_distance != 12'd0) & ~fill_distance[11];

  // A window predicted after the row below its bottom row has begun may
  // already have been written over, which no later write event would show,
  // so it is dropped instead of filled.
  assign fill_late = fill_now & fill_passed;
  assign fill_take = fill_now & ~fill_passed;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      fill_select[entry] = fill_take & (ent_win.star == 4'(entry));
    end
  end

  // the rank of a new entry against every other is found in the cycle after
  // its fill; bottom rows are compared modulo 4096
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      logic [11:0] distance;
      logic        same_row;
      logic        same_last;
      distance  = settle_bottom - entry_bottom[entry];
      same_row  = (distance == 12'd0);
      same_last = (settle_last == entry_last[entry]);
      settle_ahead[entry] = distance[11]
                          | (same_row & (settle_last < entry_last[entry]))
                          | (same_row & same_last & (settle_index < 4'(entry)));
    end
  end

  always_comb begin
    for (int row = 0; row < ENTRIES; row++) begin
      for (int column = 0; column < ENTRIES; column++) begin
        if (row < column) begin
          ahead[row][column] = order[pair_index(row, column)];
        end else if (row > column) begin
          ahead[row][column] = ~order[pair_index(column, row)];
        end else begin
          ahead[row][column] = 1'b1;
        end
      end
    end
  end

  // readability. Row flags and the landed flag both hold the previous cycle's
  // landing state, which is also the row of every write event. Taking landing
  // a cycle late only delays a read, and keeps the landing compare off the
  // selection path.
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      row_match[entry]     = (entry_bottom[entry] == wr_seq);
      last_slab[entry]     = (entry_remaining[entry] == 2'd1);
      last_in_lower[entry] = entry_ox[entry][0] ^ entry_ox[entry][1];
      upper_only[entry]    = entry_ox[entry][1] & (entry_remaining[entry] == 2'd3);
      has_lane[entry]      = |entry_lane[entry];
      reading[entry]       = entry_valid[entry] & entry_settled[entry] & has_lane[entry]
                           & (entry_remaining[entry] != 2'd0);
      waiting[entry]       = entry_valid[entry] & entry_settled[entry] & ~has_lane[entry]
                           & (entry_current[entry] | entry_passed[entry]);
      readable[entry]      = entry_passed[entry] | (entry_current[entry] & entry_landed[entry]);
      matches_pick[entry]  = pick_valid & (entry_bottom[entry] == pick_bottom)
                           & (entry_next[entry] == pick_word);
      need_lower[entry]    = entry_valid[entry] & entry_current[entry] & last_in_lower[entry]
                           & (entry_last[entry] == hold_word);
    end
  end

  assign early_need = |need_lower;

  // the rank search leaves out the pick's sharers as registered in the last
  // cycle, to keep the row and word compare out of it. That set is stale in
  // the cycle after a load, so no second load is made in that cycle.
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      logic held_sharer;
      held_sharer = pick_valid & pick_sharers[entry];
      holding_candidate[entry]  = reading[entry] & readable[entry] & ~held_sharer;
      arriving_candidate[entry] = assign_open & assign_one[entry] & readable[entry] & ~held_sharer;
      share[entry]              = reading[entry] & readable[entry] & matches_pick[entry];
    end
  end

  // deadlines: a later row writing over the columns still needed. Members of
  // one request can differ in need, so a request is killed member by member.
  assign pick_kill = pick_valid & wr_event & |(pick_one & entry_passed)
                   & overwrites(wr_event_lower, wr_event_word, pick_word, pick_upper);

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      logic overwritten;
      logic unlanded;
      overwritten = wr_event & entry_passed[entry] & (entry_remaining[entry] != 2'd0)
                  & overwrites(wr_event_lower, wr_event_word, entry_next[entry], upper_only[entry]);
      unlanded    = frame_start & ~entry_passed[entry] & ~entry_current[entry];
      request_kill[entry] = rd_valid & wr_event & request_members[entry] & entry_passed[entry]
                          & overwrites(wr_event_lower, wr_event_word, rd_word, request_upper[entry]);
      drop[entry] = entry_valid[entry]
                  & (overwritten | unlanded | request_kill[entry]
                     | (pick_one[entry] & pick_kill));
    end
  end

  // selection, first stage: the readable slab of the first lane-holding window.
  // The window taking a lane in this cycle may already be selected, since its
  // lane is registered by the time the request is formed. That window comes
  // out of its own rank search, so it is only compared with the first
  // lane-holding candidate here. Ranks form a total order, so the result
  // equals one search over both sets, without a second search in series.
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      beats_holding[entry] = 1'b1;
      for (int other = 0; other < ENTRIES; other++) begin
        if (other != entry) begin
          beats_holding[entry] = beats_holding[entry] & (~holding_candidate[other] | ahead[entry][other]);
        end
      end
    end
  end

  assign holding_first  = holding_candidate & beats_holding;
  assign arriving_first = |(arriving_candidate & beats_holding);
  assign candidate      = holding_candidate | arriving_candidate;
  assign select_one     = arriving_first ? arriving_candidate : holding_first;
  assign select_any     = |candidate;

  // second stage: windows on the same row waiting for the same word share it
  assign request_accept = rd_valid & rd_slot;
  assign request_trim   = rd_valid & |(request_members & drop);
  assign request_cancel = rd_valid & ~|(request_members & ~drop);
  assign request_vacate = ~rd_valid | request_accept | request_cancel;
  assign pick_alive     = pick_valid & |(pick_one & entry_valid & ~drop);
  assign pick_move      = pick_alive & request_vacate;
  assign pick_vacate    = ~pick_alive | pick_move;
  assign select_load    = select_any & pick_vacate & ~pick_fresh;
  assign share_kept     = share & ~drop;

  always_comb begin
    request_members_next = pick_one | share_kept;
    request_upper_next   = ({ENTRIES{pick_upper}} & pick_one) | (share_kept & upper_only);
    request_lanes_next   = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      request_lanes_next = request_lanes_next | ({LANES{request_members_next[entry]}} & entry_lane[entry]);
      request_last_next[entry] = (pick_one[entry] & (entry_remaining[entry] == 2'd0))
                               | (share_kept[entry] & last_slab[entry]);
      commit[entry]        = (select_load & select_one[entry]) | (pick_move & share_kept[entry]);
      release_entry[entry] = request_accept & request_last[entry];
    end
  end

  // lane assignment in rank order. A window waits for its bottom row to begin,
  // so that lanes are never held by windows far down the frame.
  always_comb begin
    lane_held = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      lane_held = lane_held | entry_lane[entry];
    end
  end

  assign lane_free   = ~lane_busy & ~lane_held;
  assign lane_open   = |lane_free;
  assign lane_choice = lane_free & (~lane_free + LANES'(1));
  assign assign_one  = first_of(waiting, ahead);
  assign assign_open = (|waiting) & lane_open;
  assign assign_go   = assign_open & ~|(assign_one & drop);

  always_comb begin
    assign_next = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      assign_next.star  = assign_next.star | ({4{assign_one[entry]}} & 4'(entry));
      assign_next.frame = assign_next.frame | ({3{assign_one[entry]}} & entry_frame[entry]);
      assign_next.ox    = assign_next.ox | ({10{assign_one[entry]}} & entry_ox[entry]);
      assign_next.oy    = assign_next.oy | ({10{assign_one[entry]}} & entry_oy[entry]);
      assign_next.px    = assign_next.px | ({18{assign_one[entry]}} & entry_px[entry]);
      assign_next.py    = assign_next.py | ({18{assign_one[entry]}} & entry_py[entry]);
      assign_next.thr   = assign_next.thr | ({12{assign_one[entry]}} & entry_thr[entry]);
      assign_next.glim  = assign_next.glim | ({16{assign_one[entry]}} & entry_glim[entry]);
    end
  end

  always_comb begin
    abort_next = '0;
    drop_count = 5'(fill_late);
    for (int entry = 0; entry < ENTRIES; entry++) begin
      abort_next = abort_next | ({LANES{drop[entry]}} & entry_lane[entry]);
      drop_count = drop_count + 5'(drop[entry]);
    end
  end

  // root gate: open only in cycles that can move a register below it. A
  // read, a lane assignment or a drop of a window shows up as an active entry.
  assign root_enable = rst | fill_now | settle_valid | pick_valid | rd_valid
                     | (|lane_assign) | (|lane_abort) | (|drop_inc) | (|entry_active);

  // The root gate sits at the clock root, where root_enable, with its row
  // and word compares, arrives too late. It opens instead on registers and
  // little logic: an entry that is settling, passed or holding a lane, a
  // current entry after a write-path step or with a lane free, or a row
  // step. A current entry's landing changes only after a step of the write
  // counters, and a waiting entry becomes current only at a row step.
  // root_enable moves to the gate of the control registers, and every other
  // gate below has an enable that implies root_enable.
  always_comb begin
    entry_busy = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      entry_busy[entry] = entry_valid[entry]
                        & (~entry_settled[entry] | entry_passed[entry] | has_lane[entry]
                           | (entry_current[entry] & (wr_word_event | lane_open)));
    end
  end

  assign trunk_enable = rst | ent_valid | settle_valid | pick_valid | rd_valid | frame_start | wr_row_event
                      | (|lane_assign) | (|lane_abort) | (|drop_inc) | (|entry_busy);

  trac_clock_gate u_root_gate (
    .clk     (clk),
    .en      (trunk_enable),
    .test_en (scan_en),
    .gclk    (root_clock)
  );

  trac_clock_gate u_control_gate (
    .clk     (root_clock),
    .en      (root_enable),
    .test_en (scan_en),
    .gclk    (control_clock)
  );

  trac_clock_gate u_settle_gate (
    .clk     (root_clock),
    .en      (fill_take),
    .test_en (scan_en),
    .gclk    (settle_clock)
  );

  trac_clock_gate u_order_gate (
    .clk     (root_clock),
    .en      (settle_valid),
    .test_en (scan_en),
    .gclk    (order_clock)
  );

  trac_clock_gate u_pick_gate (
    .clk     (root_clock),
    .en      (select_load),
    .test_en (scan_en),
    .gclk    (pick_clock)
  );

  trac_clock_gate u_match_gate (
    .clk     (root_clock),
    .en      (rst | pick_valid),
    .test_en (scan_en),
    .gclk    (match_clock)
  );

  trac_clock_gate u_request_gate (
    .clk     (root_clock),
    .en      (rst | pick_move | request_trim),
    .test_en (scan_en),
    .gclk    (request_clock)
  );

  trac_clock_gate u_assign_gate (
    .clk     (root_clock),
    .en      (rst | assign_go),
    .test_en (scan_en),
    .gclk    (assign_clock)
  );

  // entries
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic             content_clock;
    logic             state_clock;
    logic             state_active;
    logic             state_enable;
    logic             valid;
    logic             settled;
    logic             current;
    logic             passed;
    logic [7:0]       next_word;
    logic [1:0]       remaining;
    logic             landed;
    logic [8:0]       word_now;
    logic [8:0]       word_after;
    logic             lower;
    logic             landed_now;
    logic             landed_after;
    logic [LANES-1:0] lane;
    logic [2:0]       frame;
    logic [9:0]       ox;
    logic [9:0]       oy;
    logic [17:0]      px;
    logic [17:0]      py;
    logic [11:0]      thr;
    logic [15:0]      glim;
    logic [11:0]      bottom;
    logic [7:0]       last_word;

    // state moves only at a settle, drop, release, commit, lane assignment,
    // landing or row change. A commit needs a readable slab and either a lane
    // or a free one. The landed flag is only read while the row is current.
    // Drops are covered by every write event on a passed window and by frame
    // starts, to keep the word compare out of the gate enables.
    assign state_active = valid
                        & (~settled | release_entry[entry] | frame_start
                           | (wr_event & passed)
                           | (reading[entry] & readable[entry])
                           | (waiting[entry] & lane_open)
                           | (current & (landed ^ landed_now))
                           | (current ^ row_match[entry]));
    assign state_enable = rst | fill_select[entry] | state_active;

    trac_clock_gate u_content_gate (
      .clk     (root_clock),
      .en      (fill_select[entry]),
      .test_en (scan_en),
      .gclk    (content_clock)
    );

    trac_clock_gate u_state_gate (
      .clk     (root_clock),
      .en      (state_enable),
      .test_en (scan_en),
      .gclk    (state_clock)
    );

    always_ff @(posedge content_clock) begin
      frame     <= ent_win.frame;
      ox        <= ent_win.ox;
      oy        <= ent_win.oy;
      px        <= ent_win.px;
      py        <= ent_win.py;
      thr       <= ent_win.thr;
      glim      <= ent_win.glim;
      bottom    <= ent_bottom;
      last_word <= fill_column[9:2];
    end

    always_ff @(posedge state_clock) begin
      if (rst) begin
        valid   <= 1'b0;
        settled <= 1'b0;
        lane    <= '0;
      end else if (fill_select[entry]) begin
        valid   <= 1'b1;
        settled <= 1'b0;
        lane    <= '0;
      end else if (drop[entry] | release_entry[entry]) begin
        valid   <= 1'b0;
        settled <= 1'b0;
        lane    <= '0;
      end else begin
        if (settle_valid & (settle_index == 4'(entry))) begin
          settled <= 1'b1;
        end
        if (assign_go & assign_one[entry]) begin
          lane <= lane_choice;
        end
      end
    end

    // landing of the next word, and of the word after it for a commit
    assign word_now     = {1'b0, next_word};
    assign word_after   = {1'b0, next_word} + 9'd1;
    assign lower        = ox[0] ^ ox[1];
    assign landed_now   = (word_now < wr_words)
                        | (wr_half & (word_now == wr_words) & (remaining == 2'd1) & lower);
    assign landed_after = (word_after < wr_words)
                        | (wr_half & (word_after == wr_words) & (remaining == 2'd2) & lower);

    always_ff @(posedge state_clock) begin
      if (fill_select[entry]) begin
        next_word <= ent_win.ox[9:2];
        remaining <= 2'd2 + 2'(|ent_win.ox[1:0]);
        landed    <= 1'b0;
        current   <= fill_current;
        passed    <= 1'b0;
      end else begin
        landed <= commit[entry] ? landed_after : landed_now;
        if (commit[entry]) begin
          next_word <= next_word + 8'd1;
          remaining <= remaining - 2'd1;
        end
        current <= row_match[entry];
        passed  <= passed | (current & ~row_match[entry]);
      end
    end

    assign entry_active[entry]    = state_active;
    assign entry_valid[entry]     = valid;
    assign entry_settled[entry]   = settled;
    assign entry_current[entry]   = current;
    assign entry_passed[entry]    = passed;
    assign entry_next[entry]      = next_word;
    assign entry_landed[entry]    = landed;
    assign entry_remaining[entry] = remaining;
    assign entry_lane[entry]      = lane;
    assign entry_frame[entry]     = frame;
    assign entry_ox[entry]        = ox;
    assign entry_oy[entry]        = oy;
    assign entry_px[entry]        = px;
    assign entry_py[entry]        = py;
    assign entry_thr[entry]       = thr;
    assign entry_glim[entry]      = glim;
    assign entry_bottom[entry]    = bottom;
    assign entry_last[entry]      = last_word;
  end

  // control registers
  always_ff @(posedge control_clock) begin
    if (rst) begin
      settle_valid <= 1'b0;
      pick_valid   <= 1'b0;
      pick_fresh   <= 1'b0;
      rd_valid     <= 1'b0;
      lane_assign  <= '0;
      lane_abort   <= '0;
      drop_inc     <= '0;
    end else begin
      settle_valid <= fill_take;
      pick_fresh   <= select_load;
      if (select_load) begin
        pick_valid <= 1'b1;
      end else if (pick_vacate) begin
        pick_valid <= 1'b0;
      end
      if (pick_move) begin
        rd_valid <= 1'b1;
      end else if (request_accept | request_cancel) begin
        rd_valid <= 1'b0;
      end
      lane_assign <= assign_go ? lane_choice : '0;
      lane_abort  <= abort_next;
      drop_inc    <= drop_count;
    end
  end

  always_ff @(posedge settle_clock) begin
    settle_index  <= ent_win.star;
    settle_bottom <= ent_bottom;
    settle_last   <= fill_column[9:2];
  end

  always_ff @(posedge order_clock) begin
    for (int row = 0; row < ENTRIES; row++) begin
      for (int column = row + 1; column < ENTRIES; column++) begin
        if (settle_index == 4'(row)) begin
          order[pair_index(row, column)] <= settle_ahead[column];
        end else if (settle_index == 4'(column)) begin
          order[pair_index(row, column)] <= ~settle_ahead[row];
        end
      end
    end
  end

  // the selected window's next word is taken at once, so the next selection
  // already sees it
  always_comb begin
    holding_word    = '0;
    holding_bottom  = '0;
    holding_upper   = 1'b0;
    arriving_word   = '0;
    arriving_bottom = '0;
    arriving_upper  = 1'b0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      holding_word    = holding_word | ({8{holding_first[entry]}} & entry_next[entry]);
      holding_bottom  = holding_bottom | ({12{holding_first[entry]}} & entry_bottom[entry]);
      holding_upper   = holding_upper | (holding_first[entry] & upper_only[entry]);
      arriving_word   = arriving_word | ({8{arriving_candidate[entry]}} & entry_next[entry]);
      arriving_bottom = arriving_bottom | ({12{arriving_candidate[entry]}} & entry_bottom[entry]);
      arriving_upper  = arriving_upper | (arriving_candidate[entry] & upper_only[entry]);
    end
  end

  assign select_word   = arriving_first ? arriving_word : holding_word;
  assign select_bottom = arriving_first ? arriving_bottom : holding_bottom;
  assign select_upper  = arriving_first ? arriving_upper : holding_upper;

  always_ff @(posedge pick_clock) begin
    pick_one    <= select_one;
    pick_word   <= select_word;
    pick_bottom <= select_bottom;
    pick_upper  <= select_upper;
  end

  assign pick_rot = pick_bottom[2:0] + 3'd1;

  // Sharers held a cycle stay exact while the pick stays, because an entry's
  // row and next word change only at its fill, before it settles, or at a
  // commit, which loads or empties the pick.
  always_ff @(posedge match_clock) begin
    if (rst) begin
      pick_sharers <= '0;
    end else begin
      pick_sharers <= matches_pick;
    end
  end

  always_ff @(posedge request_clock) begin
    if (rst) begin
      rd_word         <= '0;
      rd_rot          <= '0;
      rd_lanes        <= '0;
      request_members <= '0;
      request_last    <= '0;
      request_upper   <= '0;
    end else if (pick_move) begin
      rd_word         <= pick_word;
      rd_rot          <= pick_rot;
      rd_lanes        <= request_lanes_next;
      request_members <= request_members_next;
      request_last    <= request_last_next;
      request_upper   <= request_upper_next;
    end else begin
      // members killed while the request waits leave it, the rest are read
      rd_lanes        <= rd_lanes & ~abort_next;
      request_members <= request_members & ~drop;
      request_last    <= request_last & ~drop;
    end
  end

  always_ff @(posedge assign_clock) begin
    if (rst) begin
      assign_win <= '0;
    end else begin
      assign_win <= assign_next;
    end
  end

endmodule
