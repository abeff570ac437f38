// ============================================================================
// rmc_timer_walker.sv : retransmit timer array and walker
// ============================================================================

module rmc_timer_walker
  import rmc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_enable,
  input  logic                    active,
  input  logic                    phase,
  input  logic [10:0]             timeout,

  // Timer writes and expiry completions from the slices
  input  logic [SLICES-1:0]       tmr_valid,
  input  logic [SLICES-1:0][1:0]  tmr_op,
  input  logic [SLICES-1:0][8:0]  tmr_group,
  input  logic [SLICES-1:0][23:0] tmr_psn,
  input  logic [SLICES-1:0][2:0]  tmr_retry,
  input  logic [SLICES-1:0]       tmr_done,

  // Nominations
  output logic                    nominate_valid,
  output logic [10:0]             nominate_group,
  output logic [23:0]             nominate_psn,
  output logic [2:0]              nominate_retry,
  input  logic                    nominate_pop,
  output logic                    nominated,

  output logic                    clear_done
);

  localparam int FIFO_DEPTH  = 4;
  localparam int TABLE_DEPTH = 8;
  localparam int MAX_DELAY   = 1023;

  // Timer writes, completions, the table and the nomination FIFO run on the
  // write-side clock, gated below
  logic write_clk;

  // ---------------------------------------------------------------------------
  // Timer write holds, one per slice
  // ---------------------------------------------------------------------------
  logic [SLICES-1:0]       hold_valid;
  logic [SLICES-1:0]       hold_armed;
  logic [SLICES-1:0][8:0]  hold_group;
  logic [SLICES-1:0][23:0] hold_psn;
  logic [SLICES-1:0][2:0]  hold_retry;
  logic [SLICES-1:0]       hold_write;
  logic [SLICES-1:0]       done_q;
  logic [SLICES-1:0][8:0]  done_group;

  for (genvar i = 0; i < SLICES; i++) begin : g_hold
    always_ff @(posedge write_clk) begin
      if (!rst_n) begin
        hold_valid[i] <= 1'b0;
        done_q[i]     <= 1'b0;
      end else begin
        done_q[i] <= tmr_done[i];
        if (tmr_valid[i])
          hold_valid[i] <= 1'b1;
        else if (hold_write[i])
          hold_valid[i] <= 1'b0;
      end
    end

    always_ff @(posedge write_clk) begin
      if (tmr_done[i])
        done_group[i] <= tmr_group[i];
      if (tmr_valid[i]) begin
        hold_armed[i] <= (tmr_op[i] != TMR_DISARM);
        hold_group[i] <= tmr_group[i];
        hold_psn[i]   <= tmr_psn[i];
        hold_retry[i] <= (tmr_op[i] == TMR_BACKOFF) ? tmr_retry[i] : 3'd0;
      end
    end

    hold_overflow: assert property (@(posedge clk) disable iff (!rst_n)
      !(tmr_valid[i] && hold_valid[i] && !hold_write[i]));
  end

  // ---------------------------------------------------------------------------
  // Clear sequence
  // ---------------------------------------------------------------------------
  logic [10:0] clear_index;

  always_ff @(posedge write_clk) begin
    if (!rst_n) begin
      clear_index <= '0;
      clear_done  <= 1'b0;
    end else if (!clear_done) begin
      clear_index <= clear_index + 1'b1;
      if (clear_index == 11'(GROUPS - 1))
        clear_done <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Write register
  // ---------------------------------------------------------------------------
  // One hold a cycle moves to the write register, which owns the macro port
  // in the next cycle and adds the delay to the lap counter there.
  logic [LAP_WIDTH-1:0] now;
  logic [1:0]           write_slice;
  logic                 any_hold;
  logic                 timer_write;
  logic [10:0]          write_group;
  logic                 write_armed;
  logic [2:0]           write_retry;
  logic [9:0]           write_delay;
  logic [23:0]          write_psn;
  logic [38:0]          write_entry;

  always_comb begin
    write_slice = 2'd0;
    any_hold    = 1'b0;
    for (int i = SLICES - 1; i >= 0; i--) begin
      if (hold_valid[i]) begin
        write_slice = 2'(i);
        any_hold    = 1'b1;
      end
    end
  end

  always_comb begin
    hold_write = '0;
    hold_write[write_slice] = any_hold && clear_done;
  end

  always_ff @(posedge write_clk) begin
    if (!rst_n)
      timer_write <= 1'b0;
    else
      timer_write <= any_hold && clear_done;
  end

  // Delay in laps: the timeout shifted by the retry count, at most 1,023.
  // Each hold gets its own shifter, so that the choice of hold comes last.
  logic [10:0]             timeout_laps;
  logic [SLICES-1:0][9:0]  hold_delay;

  assign timeout_laps = (timeout == 11'd0) ? 11'd1 : timeout;

  for (genvar i = 0; i < SLICES; i++) begin : g_delay
    logic [17:0] shifted;

    assign shifted       = {7'd0, timeout_laps} << hold_retry[i];
    assign hold_delay[i] = (shifted > 18'(MAX_DELAY)) ? 10'(MAX_DELAY) : shifted[9:0];
  end

  always_ff @(posedge write_clk) begin
    if (any_hold) begin
      write_group <= {write_slice, hold_group[write_slice]};
      write_armed <= hold_armed[write_slice];
      write_retry <= hold_retry[write_slice];
      write_delay <= hold_delay[write_slice];
      write_psn   <= hold_psn[write_slice];
    end
  end

  always_comb begin
    write_entry = '0;
    if (write_armed) begin
      write_entry[TMR_ARMED_BIT]                 = 1'b1;
      write_entry[TMR_RETRY_LSB +: 3]            = write_retry;
      write_entry[TMR_DEADLINE_LSB +: LAP_WIDTH] = now + {1'b0, write_delay};
      write_entry[TMR_PSN_LSB +: PSN_WIDTH]      = write_psn;
    end
  end

  // ---------------------------------------------------------------------------
  // Macro port
  // ---------------------------------------------------------------------------
  // Priority: clear, then slice writes, then one walker read per slot.
  logic        walk_read;
  logic [10:0] walk_pointer;
  logic        sram_ce;
  logic        sram_we;
  logic [10:0] sram_addr;
  logic [38:0] sram_wdata;
  logic [38:0] sram_rdata;

  assign sram_ce    = !clear_done || timer_write || walk_read;
  assign sram_we    = !clear_done || timer_write;
  assign sram_addr  = !clear_done ? clear_index : (timer_write ? write_group : walk_pointer);
  assign sram_wdata = !clear_done ? 39'd0 : write_entry;

  rmc_sram_2048x39 u_sram (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (sram_wdata),
    .rdata (sram_rdata)
  );

  // ---------------------------------------------------------------------------
  // Walker
  // ---------------------------------------------------------------------------
  logic                               read_valid;
  logic [10:0]                        read_group;
  logic                               check_valid;
  logic [10:0]                        check_group;
  logic [38:0]                        check_entry;
  logic                               check_stale;
  logic                               read_in_first_half;
  logic                               room;
  logic [$clog2(FIFO_DEPTH+1)-1:0]    unused_fifo_count;
  logic [3:0]                         release_count;
  logic                               fifo_full;
  logic                               in_table;
  logic                               check_in_table;
  logic                               dropped_q;
  logic [LAP_WIDTH-1:0]               overdue;
  logic                               expired;
  logic                               nominate_q;

  // Walker reads in flight are counted against the table and the FIFO from
  // the read on, in registers, so that the read decision stays shallow. A
  // dropped check returns its claim a cycle late, which only errs on the
  // safe side.
  logic [3:0] table_claims;
  logic [2:0] fifo_claims;
  logic       check_dropped;

  assign check_dropped = check_valid && !expired;
  assign room          = (table_claims < 4'(TABLE_DEPTH)) && (fifo_claims < 3'(FIFO_DEPTH));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_claims <= '0;
      fifo_claims  <= '0;
      dropped_q    <= 1'b0;
    end else begin
      dropped_q    <= check_dropped;
      table_claims <= table_claims + 4'(walk_read) - 4'(dropped_q) - release_count;
      fifo_claims  <= fifo_claims + 3'(walk_read) - 3'(dropped_q) - 3'(nominate_pop);
    end
  end

  // One read per slot: the second cycle is used only when the first was not.
  assign walk_read = clear_done && !timer_write && room && !(phase && read_in_first_half);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_pointer       <= '0;
      now                <= '0;
      read_in_first_half <= 1'b0;
      read_valid         <= 1'b0;
      check_valid        <= 1'b0;
    end else begin
      read_in_first_half <= !phase && walk_read;
      read_valid         <= walk_read;
      check_valid        <= read_valid;
      if (walk_read) begin
        walk_pointer <= walk_pointer + 1'b1;
        if (walk_pointer == 11'(GROUPS - 1))
          now <= now + 1'b1;
      end
    end
  end

  // A slice write that lands between the read and the check makes the
  // entry stale, so the check drops it instead of nominating old state.
  always_ff @(posedge clk) begin
    if (walk_read)
      read_group <= walk_pointer;
    if (read_valid) begin
      check_group    <= read_group;
      check_entry    <= sram_rdata;
      check_stale    <= timer_write && (write_group == read_group);
      check_in_table <= in_table;
    end
  end

  assign overdue = now - check_entry[TMR_DEADLINE_LSB +: LAP_WIDTH];
  assign expired = check_valid
                && check_entry[TMR_ARMED_BIT]
                && !overdue[LAP_WIDTH-1]
                && !check_in_table
                && !check_stale
                && !(timer_write && (write_group == check_group));

  // Nomination register
  logic [37:0] nominate_entry;

  always_ff @(posedge clk) begin
    if (!rst_n)
      nominate_q <= 1'b0;
    else
      nominate_q <= expired;
  end

  always_ff @(posedge clk) begin
    if (expired)
      nominate_entry <= {check_group, check_entry[TMR_PSN_LSB +: PSN_WIDTH], check_entry[TMR_RETRY_LSB +: 3]};
  end

  assign nominated = nominate_q;

  // ---------------------------------------------------------------------------
  // Outstanding-expiry table
  // ---------------------------------------------------------------------------
  // A decided expiry keeps its entry until every timer write held at that
  // point, its own back-off among them, has reached the macro. The entry
  // records the holds still ahead of it and is freed in the cycle that the
  // last of them spends in the write register, so that a walker read decided
  // after the release sees the written entry.
  logic [TABLE_DEPTH-1:0]              entry_valid;
  logic [TABLE_DEPTH-1:0][10:0]        entry_group;
  logic [TABLE_DEPTH-1:0]              entry_decided;
  logic [TABLE_DEPTH-1:0][SLICES-1:0]  entry_ahead;
  logic [TABLE_DEPTH-1:0]              entry_done;
  logic [TABLE_DEPTH-1:0]              entry_release;
  logic [SLICES-1:0]                   done_found;
  logic [2:0]                          free_index;
  logic                                free_found;

  always_comb begin
    in_table = 1'b0;
    for (int e = 0; e < TABLE_DEPTH; e++) begin
      if (entry_valid[e] && entry_group[e] == read_group)
        in_table = 1'b1;
    end
  end

  // The free entry is chosen in the check cycle, leaving out the entry that
  // the nomination before is taking in the same cycle.
  logic [TABLE_DEPTH-1:0] taken_now;
  logic [2:0]             nominate_index;

  always_comb begin
    taken_now = entry_valid;
    if (nominate_q)
      taken_now[nominate_index] = 1'b1;
    free_index = 3'd0;
    free_found = 1'b0;
    for (int e = TABLE_DEPTH - 1; e >= 0; e--) begin
      if (!taken_now[e]) begin
        free_index = 3'(e);
        free_found = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (expired)
      nominate_index <= free_index;
  end

  // Completions by group: a group is in the table at most once
  always_comb begin
    done_found = '0;
    for (int e = 0; e < TABLE_DEPTH; e++) begin
      entry_done[e] = entry_valid[e] && !entry_decided[e]
                   && done_q[entry_group[e][10:9]]
                   && entry_group[e][8:0] == done_group[entry_group[e][10:9]];
      if (entry_done[e])
        done_found[entry_group[e][10:9]] = 1'b1;
    end
  end

  always_comb begin
    release_count = '0;
    for (int e = 0; e < TABLE_DEPTH; e++) begin
      entry_release[e] = (entry_done[e] && hold_valid == '0)
                      || (entry_decided[e] && entry_ahead[e] == '0);
      release_count = release_count + 4'(entry_release[e]);
    end
  end

  always_ff @(posedge write_clk) begin
    if (!rst_n) begin
      entry_valid   <= '0;
      entry_decided <= '0;
    end else begin
      for (int e = 0; e < TABLE_DEPTH; e++) begin
        if (entry_release[e]) begin
          entry_valid[e]   <= 1'b0;
          entry_decided[e] <= 1'b0;
        end else if (entry_done[e]) begin
          entry_decided[e] <= 1'b1;
        end
        if (entry_done[e])
          entry_ahead[e] <= hold_valid & ~hold_write;
        else
          entry_ahead[e] <= entry_ahead[e] & ~hold_write;
      end
      if (nominate_q) begin
        entry_valid[nominate_index]   <= 1'b1;
        entry_decided[nominate_index] <= 1'b0;
        entry_group[nominate_index]   <= nominate_entry[37:27];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Nomination FIFO
  // ---------------------------------------------------------------------------
  logic [37:0] nominate_head;

  rmc_fifo #(
    .WIDTH (38),
    .DEPTH (FIFO_DEPTH)
  ) u_nominations (
    .clk       (write_clk),
    .rst_n     (rst_n),
    .push      (nominate_q),
    .push_data (nominate_entry),
    .pop       (nominate_pop),
    .valid     (nominate_valid),
    .head      (nominate_head),
    .full      (fifo_full),
    .count     (unused_fifo_count)
  );

  assign nominate_group = nominate_head[37:27];
  assign nominate_psn   = nominate_head[26:3];
  assign nominate_retry = nominate_head[2:0];

  // ---------------------------------------------------------------------------
  // Write-side clock gate
  // ---------------------------------------------------------------------------
  // Timer writes and completions arrive only within the active window of an
  // issue, so the write side needs no clock while the walker only reads.
  // Every term of the enable is a register or a plain decode of one.
  logic write_side_open;

  assign write_side_open = !rst_n || !clear_done || active
                        || (|hold_valid) || timer_write || (|done_q)
                        || nominate_q || nominate_pop || nominate_valid || (|entry_valid);

  rmc_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_side_open),
    .test_enable (test_enable),
    .gclk        (write_clk)
  );

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  write_side_quiet: assert property (@(posedge clk) disable iff (!rst_n)
    !write_side_open |-> (tmr_valid == '0 && tmr_done == '0));
  claims_in_range: assert property (@(posedge clk) disable iff (!rst_n)
    table_claims <= 4'(TABLE_DEPTH) && fifo_claims <= 3'(FIFO_DEPTH));
  table_overflow: assert property (@(posedge clk) disable iff (!rst_n) !(expired && !free_found));
  for (genvar i = 0; i < SLICES; i++) begin : g_done_check
    done_without_entry: assert property (@(posedge clk) disable iff (!rst_n) done_q[i] |-> done_found[i]);
  end
  no_nomination_while_full: assert property (@(posedge clk) disable iff (!rst_n) !(nominate_q && fifo_full));
  nomination_reset: assert property (@(posedge clk) !rst_n |=> !nominate_q);

endmodule
