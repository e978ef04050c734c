module bracer_retry (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         lockstep,

  input  logic         lk_accept,
  input  logic [13:0]  lk_id,
  input  logic [2:0]   lk_table,
  input  logic [7:0]   lk_region,
  input  logic         copy_valid,
  input  logic [7:0]   copy_word0,
  input  logic [7:0]   copy_word1,
  output logic         slots_ok,
  output logic         all_free,

  input  logic         burst_valid,
  input  logic [639:0] burst_data,
  output logic         burst_open,
  output logic         burst_half,
  output logic [5:0]   burst_slot,
  output logic [2:0]   burst_table,
  output logic         direct_clear,

  output logic         rd_valid,
  output logic         rd_sub,
  output logic         rd_retry,
  output logic         rd_even,
  output logic         rd_odd_suspect,
  output logic         rd_resolved,
  output logic [4:0]   rd_suspect_pos,
  output logic [5:0]   rd_slot,
  output logic [2:0]   rd_table,
  output logic [639:0] rd_data,
  output logic         pair_busy,
  input  logic         rd_take,
  input  logic         direct_take,

  input  logic         retry_push,
  input  logic [5:0]   retry_slot,
  input  logic         retry_even,
  input  logic         retry_resolved,
  input  logic [4:0]   retry_pos,
  input  logic         retry_resolve,
  input  logic         retry_odd_fail,

  input  logic [5:0]   info_slot,
  input  logic         info_fetch,
  output logic [13:0]  info_id,
  output logic [2:0]   info_table,
  output logic [7:0]   info_region,
  output logic [7:0]   info_copy0,
  output logic [7:0]   info_copy1,

  input  logic         free_valid,
  input  logic [5:0]   free_slot,
  input  logic         free_pair
);

  localparam int DEPTH = 8;

  // slot table, one entry per read at its first slot
  logic [13:0] slot_id     [64];
  logic [2:0]  slot_table  [64];
  logic [7:0]  slot_region [64];
  logic [7:0]  slot_copy0  [64];
  logic [7:0]  slot_copy1  [64];
  logic [63:0] busy;

  logic [6:0] alloc_ptr;
  logic [5:0] copy_ptr;
  logic [6:0] arrive_ptr;
  logic       arrive_half;
  logic [6:0] issue_ptr;

  logic [6:0] read_size;
  assign read_size = lockstep ? 7'd2 : 7'd1;

  // allocation
  logic       alloc_clk;
  logic [6:0] alloc_next;
  assign alloc_next = alloc_ptr + read_size;

  bracer_clock_gate u_gate_alloc (
    .clk     (clk),
    .en      (lk_accept | !rst_n),
    .test_en (scan_en),
    .gclk    (alloc_clk)
  );

  always_ff @(posedge alloc_clk) begin
    if (!rst_n) begin
      alloc_ptr <= '0;
    end else begin
      alloc_ptr <= alloc_next;
    end
  end

  for (genvar s = 0; s < 64; s++) begin : g_slot
    logic        entry_clk;
    logic        copy_clk;
    logic [13:0] id;
    logic [2:0]  table_index;
    logic [7:0]  region;
    logic [7:0]  copy0;
    logic [7:0]  copy1;

    bracer_clock_gate u_gate_entry (
      .clk     (clk),
      .en      ((lk_accept && alloc_ptr[5:0] == s) | !rst_n),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      id <= lk_id;
      table_index <= lk_table;
      region <= lk_region;
    end

    bracer_clock_gate u_gate_copy (
      .clk     (clk),
      .en      ((copy_valid && copy_ptr == s) | !rst_n),
      .test_en (scan_en),
      .gclk    (copy_clk)
    );

    always_ff @(posedge copy_clk) begin
      copy0 <= copy_word0;
      copy1 <= copy_word1;
    end

    assign slot_id[s] = id;
    assign slot_table[s] = table_index;
    assign slot_region[s] = region;
    assign slot_copy0[s] = copy0;
    assign slot_copy1[s] = copy1;
  end

  // busy bits
  logic        busy_clk;
  logic [63:0] alloc_mask;
  logic [63:0] free_mask;

  always_comb begin
    alloc_mask = '0;
    free_mask = '0;
    alloc_mask[alloc_ptr[5:0]] = lk_accept;
    alloc_mask[alloc_ptr[5:0] + 6'd1] = lk_accept & lockstep;
    free_mask[free_slot] = free_valid;
    free_mask[free_slot + 6'd1] = free_valid & free_pair;
  end

  bracer_clock_gate u_gate_busy (
    .clk     (clk),
    .en      (lk_accept | free_valid | !rst_n),
    .test_en (scan_en),
    .gclk    (busy_clk)
  );

  always_ff @(posedge busy_clk) begin
    if (!rst_n) begin
      busy <= '0;
    end else begin
      busy <= (busy | alloc_mask) & ~free_mask;
    end
  end

  // a lookup accepted now moves the pointer, so both answers are ready before lk_accept settles
  logic [5:0] slot_now;
  logic [5:0] slot_after;
  logic       ok_now;
  logic       ok_after;

  assign slot_now = alloc_ptr[5:0];
  assign slot_after = alloc_next[5:0];
  assign ok_now = !busy[slot_now] && !(lockstep && busy[slot_now + 6'd1]);
  assign ok_after = !busy[slot_after] && !(lockstep && busy[slot_after + 6'd1]);
  assign slots_ok = lk_accept ? ok_after : ok_now;
  assign all_free = ~|busy;

  // history copies arrive in lookup order
  logic copy_ptr_clk;

  bracer_clock_gate u_gate_copy_ptr (
    .clk     (clk),
    .en      (copy_valid | !rst_n),
    .test_en (scan_en),
    .gclk    (copy_ptr_clk)
  );

  always_ff @(posedge copy_ptr_clk) begin
    if (!rst_n) begin
      copy_ptr <= '0;
    end else begin
      copy_ptr <= copy_ptr + read_size[5:0];
    end
  end

  // arrival: a burst takes the oldest open lookup
  logic arrive_clk;
  logic arrive;

  assign burst_open = arrive_ptr != alloc_ptr;
  assign arrive = burst_valid & burst_open;
  assign burst_half = arrive_half;
  logic [6:0] burst_first;

  assign burst_first = arrive_ptr - {6'd0, arrive_half};
  assign burst_slot = burst_first[5:0];
  assign burst_table = slot_table[burst_slot];

  bracer_clock_gate u_gate_arrive (
    .clk     (clk),
    .en      (arrive | !rst_n),
    .test_en (scan_en),
    .gclk    (arrive_clk)
  );

  always_ff @(posedge arrive_clk) begin
    if (!rst_n) begin
      arrive_ptr <= '0;
      arrive_half <= 1'b0;
    end else begin
      arrive_ptr <= arrive_ptr + 7'd1;
      arrive_half <= lockstep & !arrive_half;
    end
  end

  // retry queue
  logic [5:0] queue_slot     [DEPTH];
  logic       queue_even     [DEPTH];
  logic       queue_odd_sus  [DEPTH];
  logic       queue_resolved [DEPTH];
  logic [4:0] queue_pos      [DEPTH];
  logic [2:0] queue_wptr;
  logic [2:0] queue_rptr;
  logic [3:0] queue_count;
  logic       queue_pop;
  logic [2:0] queue_last;

  assign queue_pop = rd_take & rd_retry;
  assign queue_last = queue_wptr - 3'd1;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic       entry_clk;
    logic [5:0] slot;
    logic       even;
    logic       odd_sus;
    logic       resolved;
    logic [4:0] pos;

    bracer_clock_gate u_gate_entry (
      .clk     (clk),
      .en      ((retry_push && queue_wptr == e) | (retry_resolve && queue_last == e) | !rst_n),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    // the half-1 verdict of a lockstep read always follows its half-0 push, so it updates the last entry
    always_ff @(posedge entry_clk) begin
      if (retry_push) begin
        slot <= retry_slot;
        even <= retry_even;
        odd_sus <= 1'b1;
        resolved <= retry_resolved;
        pos <= retry_pos;
      end else begin
        odd_sus <= retry_odd_fail;
        resolved <= 1'b1;
      end
    end

    assign queue_slot[e] = slot;
    assign queue_even[e] = even;
    assign queue_odd_sus[e] = odd_sus;
    assign queue_resolved[e] = resolved;
    assign queue_pos[e] = pos;
  end

  logic queue_ptr_clk;

  bracer_clock_gate u_gate_queue_ptr (
    .clk     (clk),
    .en      (retry_push | queue_pop | !rst_n),
    .test_en (scan_en),
    .gclk    (queue_ptr_clk)
  );

  always_ff @(posedge queue_ptr_clk) begin
    if (!rst_n) begin
      queue_wptr <= '0;
      queue_rptr <= '0;
      queue_count <= '0;
    end else begin
      queue_wptr <= queue_wptr + {2'd0, retry_push};
      queue_rptr <= queue_rptr + {2'd0, queue_pop};
      queue_count <= queue_count + {3'd0, retry_push} - {3'd0, queue_pop};
    end
  end

  // first-pass issue pointer
  logic       issue_ptr_clk;
  logic       issue_advance;
  logic [6:0] issue_after;

  assign issue_advance = direct_take | (rd_take & !rd_retry);
  assign issue_after = issue_advance ? issue_ptr + read_size : issue_ptr;
  assign direct_clear = issue_ptr == burst_first && queue_count == 4'd0;

  bracer_clock_gate u_gate_issue_ptr (
    .clk     (clk),
    .en      (issue_advance | !rst_n),
    .test_en (scan_en),
    .gclk    (issue_ptr_clk)
  );

  always_ff @(posedge issue_ptr_clk) begin
    if (!rst_n) begin
      issue_ptr <= '0;
    end else begin
      issue_ptr <= issue_after;
    end
  end

  // read scheduler
  logic [3:0] count_after;
  logic [2:0] head;
  logic [6:0] backlog_gap;
  logic       backlog_ready;
  logic       pair_next;
  logic       read;
  logic       read_sub;
  logic       read_retry;
  logic [5:0] read_slot;

  assign count_after = queue_count - {3'd0, queue_pop};
  assign head = queue_rptr + {2'd0, queue_pop};

  // a backlog slot is readable once written, so the slot being written now is left out
  assign backlog_gap = arrive_ptr - issue_after;
  assign backlog_ready = backlog_gap != 7'd0 && backlog_gap != 7'h7f;

  assign pair_next = lockstep & ((pair_busy & !rd_take) | (rd_valid & !rd_sub));

  always_comb begin
    read = 1'b1;
    read_sub = 1'b0;
    read_retry = 1'b0;
    read_slot = issue_after[5:0];
    if (pair_next) begin
      read_sub = 1'b1;
      read_retry = rd_retry;
      read_slot = rd_slot;
    end else if (count_after != 4'd0) begin
      read_retry = 1'b1;
      read_slot = queue_slot[head];
    end else begin
      read = backlog_ready;
    end
  end

  logic rd_clk;

  bracer_clock_gate u_gate_rd (
    .clk     (clk),
    .en      (read | rd_valid | pair_busy | !rst_n),
    .test_en (scan_en),
    .gclk    (rd_clk)
  );

  always_ff @(posedge rd_clk) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
      pair_busy <= 1'b0;
    end else begin
      rd_valid <= read;
      pair_busy <= pair_next;
    end
    rd_sub <= read_sub;
    rd_retry <= read_retry;
    rd_slot <= read_slot;
    rd_even <= !read_retry || queue_even[head];
    rd_odd_suspect <= read_retry && queue_odd_sus[head];
    rd_resolved <= !read_retry || queue_resolved[head];
    rd_suspect_pos <= queue_pos[head];
  end

  assign rd_table = slot_table[rd_slot];

  bracer_retry_ram u_ram (
    .clk   (clk),
    .write (arrive),
    .waddr (arrive_ptr[5:0]),
    .wdata (burst_data),
    .read  (read),
    .raddr (read_slot + {5'd0, read_sub}),
    .rdata (rd_data)
  );

  // slot table read for the verdict
  assign info_id = slot_id[info_slot];
  assign info_table = slot_table[info_slot];
  assign info_region = slot_region[info_slot];
  assign info_copy0 = slot_copy0[info_slot];
  assign info_copy1 = slot_copy1[info_slot];

  // copy written since the slot was allocated. The table has no such bit, so this one is
  // kept for the assertion below alone and synthesis removes it.
  logic [63:0] copy_written;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_written <= '0;
    end else begin
      copy_written <= (copy_written | (64'(copy_valid) << copy_ptr)) & ~(64'(lk_accept) << alloc_ptr[5:0]);
    end
  end

  copy_before_fetch: assert property (@(posedge clk) disable iff (!rst_n) !info_fetch || copy_written[info_slot])
    else $error("slot %0d: the egress fetched the history copy before the copy of its read was written", $sampled(info_slot));

endmodule
