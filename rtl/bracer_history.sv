module bracer_history (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        lk_valid,
  input  logic [31:0] lk_data,
  output logic        lk_ready,
  input  logic        lockstep,
  input  logic        slots_ok,
  input  logic        cfg_applied,
  input  logic        cfg_drain,
  output logic        lk_accept,
  output logic [13:0] lk_id,
  output logic [2:0]  lk_table,
  output logic [7:0]  lk_region,
  output logic        copy_valid,
  output logic [7:0]  copy_word0,
  output logic [7:0]  copy_word1,
  input  logic        chg_valid,
  input  logic [2:0]  chg_table,
  input  logic [7:0]  chg_region,
  input  logic [3:0]  chg_device,
  input  logic        chg_failed,
  output logic        queue_low,
  output logic        hlog_valid,
  output logic [2:0]  hlog_table,
  output logic [7:0]  hlog_region,
  output logic [7:0]  hlog_word,
  output logic        reserved_event,
  output logic [13:0] reserved_id,
  output logic        init_done
);

  localparam int ENTRIES = 8;
  localparam int TABLES = 8;

  // queue_low is raised while fewer than RESERVE entries would be free after this cycle's
  // change. the egress registers the lane hold from it, so the changes still on their way
  // when it rises must fit in those entries.
  localparam int RESERVE = 4;

  logic        lk_ready_q;
  logic        ready_next;
  logic        ready_en;
  logic        ready_clk;

  logic [7:0]  init_count;
  logic        clearing;
  logic        init_en;
  logic        init_clk;

  logic        lookup_valid;
  logic [7:0]  lookup_mask;
  logic [2:0]  lookup_table;
  logic [7:0]  lookup_region;
  logic        lookup_go;
  logic        lookup_valid_next;
  logic [7:0]  lookup_mask_next;
  logic [7:0]  lookup_select;
  logic [7:0]  accept_select;
  logic        lookup_wait_next;
  logic [7:0]  accept_match;
  logic [7:0]  accept_mask;
  logic [7:0]  lookup_read;
  logic        lookup_control_en;
  logic        lookup_control_clk;
  logic        lookup_data_en;
  logic        lookup_data_clk;

  logic        pending_valid;
  logic [2:0]  pending_table;
  logic [2:0]  pending_select0;
  logic [2:0]  pending_select1;
  logic        pending_control_en;
  logic        pending_control_clk;
  logic        pending_data_en;
  logic        pending_data_clk;
  logic        copy_control_en;
  logic        copy_control_clk;
  logic        copy_data_en;
  logic        copy_data_clk;

  logic [7:0]  entry_valid;
  logic [7:0]  entry_busy;
  logic [7:0]  entry_wait [ENTRIES];
  logic [2:0]  entry_table [ENTRIES];
  logic [7:0]  entry_region [ENTRIES];
  logic [3:0]  entry_device [ENTRIES];
  logic        entry_failed [ENTRIES];
  logic [3:0]  entry_count [ENTRIES];
  logic [7:0]  entry_free;
  logic [7:0]  entry_load;
  logic [7:0]  entry_ready;
  logic [7:0]  entry_eligible;
  logic [7:0]  same_region;
  logic [7:0]  merge_hit;
  logic [7:0]  alloc_onehot;
  logic [7:0]  free_first;
  logic [3:0]  count_next [ENTRIES];
  logic [7:0]  valid_next;
  logic [3:0]  occupied_next;
  logic        merge;
  logic        queue_control_en;
  logic        queue_control_clk;

  logic [7:0]  entry_in_table [TABLES];
  logic [7:0]  table_busy;
  logic [7:0]  table_blocked;
  logic [7:0]  read_preferred;
  logic [7:0]  read_candidates;
  logic [7:0]  read_onehot;
  logic        read_start;
  logic [2:0]  read_entry;
  logic [7:0]  read_select;

  logic        rmw_valid;
  logic [7:0]  rmw_select;
  logic [2:0]  rmw_entry;
  logic [3:0]  rmw_device;
  logic        rmw_failed;
  logic [3:0]  rmw_count;
  logic [7:0]  rmw_read_word;
  logic [3:0]  read_device;
  logic        read_failed;
  logic [3:0]  read_count;
  logic [7:0]  rmw_word;
  logic        rmw_write;
  logic        rmw_control_en;
  logic        rmw_control_clk;
  logic        rmw_data_en;
  logic        rmw_data_clk;

  logic [7:0]  hold_valid;
  logic [7:0]  hold_word [TABLES];
  logic [2:0]  hold_entry [TABLES];
  logic [7:0]  hold_ready;
  logic [7:0]  hold_load;
  logic [7:0]  hold_done;
  logic        hold_control_en;
  logic        hold_control_clk;

  logic [7:0]  lookup_tables;
  logic [7:0]  write_candidates;
  logic [7:0]  write_urgent;
  logic [7:0]  write_order;
  logic [7:0]  write_onehot;
  logic [2:0]  table_entry [TABLES];
  logic [7:0]  table_word [TABLES];
  logic        write_valid;
  logic [2:0]  write_table;
  logic [7:0]  write_address [TABLES];
  logic [7:0]  write_word;
  logic [7:0]  write_region;

  logic        ram_enable [TABLES];
  logic        ram_write [TABLES];
  logic [7:0]  ram_addr [TABLES];
  logic [31:0] ram_wdata [TABLES];
  logic [31:0] ram_rdata [TABLES];

  logic        hlog_control_en;
  logic        hlog_control_clk;
  logic        hlog_data_en;
  logic        hlog_data_clk;

  logic        reserved_accept;
  logic        reserved_control_en;
  logic        reserved_control_clk;
  logic        reserved_data_en;
  logic        reserved_data_clk;

  function automatic logic [7:0] apply_change(
    input logic [7:0] word,
    input logic [3:0] device,
    input logic       failed,
    input logic [3:0] count
  );
    logic [3:0] suspect;
    logic [3:0] confidence;
    logic [4:0] sum;
    logic [7:0] result;
    suspect = word[3:0];
    confidence = word[7:4];
    sum = {1'b0, confidence} + {1'b0, count};
    if (failed) begin
      if (suspect == device && confidence > count) begin
        result = {confidence - count, suspect};
      end else if (suspect == device) begin
        result = {4'd0, suspect};
      end else begin
        result = word;
      end
    end else if (confidence == 4'd0) begin
      result = {count, device};
    end else if (suspect == device) begin
      result = {sum[4] ? 4'd15 : sum[3:0], device};
    end else if (confidence > count) begin
      result = {confidence - count, suspect};
    end else if (confidence == count) begin
      result = {4'd0, suspect};
    end else begin
      result = {count - confidence, device};
    end
    return result;
  endfunction

  function automatic logic [2:0] lowest_set(input logic [7:0] bits);
    logic [2:0] index;
    index = 3'd0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (bits[i]) begin
        index = 3'(i);
      end
    end
    return index;
  endfunction

  function automatic logic [7:0] table_onehot(input logic [2:0] index);
    return 8'd1 << index;
  endfunction

  function automatic logic [7:0] lowest_onehot(input logic [7:0] bits);
    return bits & (~bits + 8'd1);
  endfunction

  // lookup port
  // the ready register clears one edge after the internal reset falls, so rst_n masks it
  // to keep lookups out in the first reset cycle
  assign lk_ready = lk_ready_q & rst_n;
  assign lk_accept = lk_valid & lk_ready;
  assign lk_id = lk_data[13:0];
  assign lk_table = lk_data[24:22];
  assign lk_region = lk_data[21:14];

  // table clear after reset
  assign clearing = rst_n & !init_done;
  assign init_en = !init_done | !rst_n;

  bracer_clock_gate u_init_gate (
    .clk     (clk),
    .en      (init_en),
    .test_en (scan_en),
    .gclk    (init_clk)
  );

  always_ff @(posedge init_clk) begin
    if (!rst_n) begin
      init_count <= 8'd0;
      init_done <= 1'b0;
    end else begin
      init_count <= init_count + 8'd1;
      init_done <= init_count == 8'hff;
    end
  end

  // lookup register
  always_comb begin
    for (int t = 0; t < TABLES; t++) begin
      if (lockstep) begin
        accept_select[t] = lk_table[1:0] == 2'(t);
      end else begin
        accept_select[t] = lk_table == 3'(t);
      end
    end
  end

  assign lookup_read = lookup_go ? lookup_select : 8'd0;
  assign lookup_tables = lookup_valid ? lookup_select : 8'd0;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      logic existing;
      logic arriving;
      if (lockstep) begin
        existing = entry_table[i][1:0] == lk_table[1:0];
        arriving = chg_table[1:0] == lk_table[1:0];
      end else begin
        existing = entry_table[i] == lk_table;
        arriving = chg_table == lk_table;
      end
      existing = existing & entry_region[i] == lk_region & entry_valid[i];
      arriving = arriving & chg_region == lk_region & alloc_onehot[i];
      accept_match[i] = existing | arriving;
    end
  end

  assign accept_mask = accept_match & ~entry_free;

  assign lookup_control_en = lk_accept | lookup_valid | !rst_n;

  bracer_clock_gate u_lookup_control_gate (
    .clk     (clk),
    .en      (lookup_control_en),
    .test_en (scan_en),
    .gclk    (lookup_control_clk)
  );

  always_comb begin
    if (lk_accept) begin
      lookup_valid_next = 1'b1;
      lookup_mask_next = accept_mask;
    end else begin
      lookup_valid_next = lookup_valid & !lookup_go;
      lookup_mask_next = lookup_mask & ~entry_free;
    end
  end

  // lookup_go is kept as a register (lookup_valid with an empty mask) to shorten the
  // paths through the table ports and arbiters
  always_ff @(posedge lookup_control_clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      lookup_go <= 1'b0;
      lookup_mask <= 8'd0;
    end else begin
      lookup_valid <= lookup_valid_next;
      lookup_go <= lookup_valid_next & ~|lookup_mask_next;
      lookup_mask <= lookup_mask_next;
    end
  end

  assign lookup_data_en = lk_accept | !rst_n;

  bracer_clock_gate u_lookup_data_gate (
    .clk     (clk),
    .en      (lookup_data_en),
    .test_en (scan_en),
    .gclk    (lookup_data_clk)
  );

  always_ff @(posedge lookup_data_clk) begin
    lookup_table <= lk_table;
    lookup_select <= accept_select;
    lookup_region <= lk_region;
  end

  // lk_ready
  // the wait ignores this cycle's write to keep the arbiters off the lk_ready path, so
  // lk_ready rises one cycle after a waiting lookup reads
  assign lookup_wait_next = lk_accept ? |accept_match : |lookup_mask;

  assign ready_next = rst_n & init_done & cfg_applied & !cfg_drain & slots_ok & !queue_low & !lookup_wait_next;
  // the enable covers every cycle in which lk_ready can change and uses registers only,
  // because ready_next settles too late for the gate
  assign ready_en = lk_ready_q | (init_done & cfg_applied & !cfg_drain) | !rst_n;

  bracer_clock_gate u_ready_gate (
    .clk     (clk),
    .en      (ready_en),
    .test_en (scan_en),
    .gclk    (ready_clk)
  );

  always_ff @(posedge ready_clk) begin
    if (!rst_n) begin
      lk_ready_q <= 1'b0;
    end else begin
      lk_ready_q <= ready_next;
    end
  end

  // table read and history copy
  assign pending_control_en = lookup_go | pending_valid | !rst_n;

  bracer_clock_gate u_pending_control_gate (
    .clk     (clk),
    .en      (pending_control_en),
    .test_en (scan_en),
    .gclk    (pending_control_clk)
  );

  always_ff @(posedge pending_control_clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= lookup_go;
    end
  end

  assign pending_data_en = lookup_go | !rst_n;

  bracer_clock_gate u_pending_data_gate (
    .clk     (clk),
    .en      (pending_data_en),
    .test_en (scan_en),
    .gclk    (pending_data_clk)
  );

  always_ff @(posedge pending_data_clk) begin
    pending_table <= lookup_table;
  end

  assign pending_select0 = lockstep ? {1'b0, pending_table[1:0]} : pending_table;
  assign pending_select1 = {1'b1, pending_table[1:0]};

  assign copy_control_en = pending_valid | copy_valid | !rst_n;

  bracer_clock_gate u_copy_control_gate (
    .clk     (clk),
    .en      (copy_control_en),
    .test_en (scan_en),
    .gclk    (copy_control_clk)
  );

  always_ff @(posedge copy_control_clk) begin
    if (!rst_n) begin
      copy_valid <= 1'b0;
    end else begin
      copy_valid <= pending_valid;
    end
  end

  assign copy_data_en = pending_valid | !rst_n;

  bracer_clock_gate u_copy_data_gate (
    .clk     (clk),
    .en      (copy_data_en),
    .test_en (scan_en),
    .gclk    (copy_data_clk)
  );

  always_ff @(posedge copy_data_clk) begin
    copy_word0 <= ram_rdata[pending_select0][7:0];
    copy_word1 <= lockstep ? ram_rdata[pending_select1][7:0] : 8'd0;
  end

  // acceptance cycle of each lookup still waiting for its copy, in lookup order. Only the
  // assertion below reads these, so synthesis removes them.
  localparam int COPY_BOUND = 13;

  logic [7:0] copy_cycle;
  logic [7:0] copy_accepted [4];
  logic [1:0] copy_head;
  logic [1:0] copy_tail;
  logic [2:0] copy_waiting;
  logic [7:0] copy_age;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_cycle <= '0;
      copy_head <= '0;
      copy_tail <= '0;
      copy_waiting <= '0;
    end else begin
      copy_cycle <= copy_cycle + 8'd1;
      copy_head <= copy_head + 2'(copy_valid);
      copy_tail <= copy_tail + 2'(lk_accept);
      copy_waiting <= copy_waiting + 3'(lk_accept) - 3'(copy_valid);
    end
    if (lk_accept) begin
      copy_accepted[copy_tail] <= copy_cycle;
    end
  end

  assign copy_age = copy_cycle - copy_accepted[copy_head];

  copy_within_bound: assert property (@(posedge clk) disable iff (!rst_n) copy_waiting == 3'd0 || copy_age <= 8'(COPY_BOUND))
    else $error("a lookup has waited %0d cycles for its history copy", $sampled(copy_age));

  // update queue: merge or allocate
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      logic region_match;
      region_match = entry_valid[i] & entry_table[i] == chg_table & entry_region[i] == chg_region;
      same_region[i] = region_match & !entry_free[i];
      merge_hit[i] = region_match & !entry_busy[i] & entry_device[i] == chg_device & entry_failed[i] == chg_failed & entry_count[i] != 4'd15;
    end
  end

  assign merge = chg_valid & |merge_hit;
  assign free_first = lowest_onehot(~entry_valid);
  assign alloc_onehot = (chg_valid & !merge) ? free_first : 8'd0;

  // the first free entry also loads while a change merges elsewhere, which keeps the
  // merge result off the gate enables and leaves that entry invalid
  assign entry_load = chg_valid ? (merge_hit | free_first) : 8'd0;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      count_next[i] = (chg_valid & merge_hit[i]) ? entry_count[i] + 4'd1 : entry_count[i];
    end
  end
  assign valid_next = (entry_valid & ~entry_free) | alloc_onehot;

  // every change counts as a new entry and this cycle's write is not counted, so that
  // queue_low depends on registers and chg_valid alone and reaches the egress early
  always_comb begin
    occupied_next = {3'd0, chg_valid};
    for (int i = 0; i < ENTRIES; i++) begin
      occupied_next = occupied_next + 4'(entry_valid[i]);
    end
  end

  assign queue_low = rst_n & occupied_next > 4'(ENTRIES - RESERVE);

  assign queue_control_en = chg_valid | |entry_valid | !rst_n;

  bracer_clock_gate u_queue_control_gate (
    .clk     (clk),
    .en      (queue_control_en),
    .test_en (scan_en),
    .gclk    (queue_control_clk)
  );

  always_ff @(posedge queue_control_clk) begin
    if (!rst_n) begin
      entry_valid <= 8'd0;
      entry_busy <= 8'd0;
      for (int i = 0; i < ENTRIES; i++) begin
        entry_wait[i] <= 8'd0;
      end
    end else begin
      entry_valid <= valid_next;
      entry_busy <= (entry_busy | read_onehot) & ~entry_free;
      for (int i = 0; i < ENTRIES; i++) begin
        entry_wait[i] <= alloc_onehot[i] ? same_region : entry_wait[i] & ~entry_free;
      end
    end
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic       entry_en;
    logic       entry_clk;
    logic [2:0] table_q;
    logic [7:0] region_q;
    logic [3:0] device_q;
    logic       failed_q;
    logic [3:0] count_q;

    assign entry_en = entry_load[i] | !rst_n;

    bracer_clock_gate u_entry_gate (
      .clk     (clk),
      .en      (entry_en),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      table_q <= chg_table;
      region_q <= chg_region;
      device_q <= chg_device;
      failed_q <= chg_failed;
      count_q <= alloc_onehot[i] ? 4'd1 : count_q + 4'd1;
    end

    assign entry_table[i] = table_q;
    assign entry_region[i] = region_q;
    assign entry_device[i] = device_q;
    assign entry_failed[i] = failed_q;
    assign entry_count[i] = count_q;
  end

  // read-modify-write start, one per cycle
  always_comb begin
    for (int t = 0; t < TABLES; t++) begin
      for (int i = 0; i < ENTRIES; i++) begin
        entry_in_table[t][i] = entry_table[i] == 3'(t);
      end
    end
  end

  assign table_busy = hold_valid | (rmw_valid ? rmw_select : 8'd0);
  assign table_blocked = table_busy | lookup_read;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      entry_ready[i] = entry_valid[i] & !entry_busy[i] & ~|entry_wait[i];
      entry_eligible[i] = init_done & entry_ready[i] & !table_blocked[entry_table[i]];
    end
  end

  // a waiting lookup's own entries go first so that other regions do not delay its copy
  assign read_preferred = entry_eligible & lookup_mask;
  assign read_candidates = |read_preferred ? read_preferred : entry_eligible;
  assign read_start = |read_candidates;
  assign read_onehot = lowest_onehot(read_candidates);
  assign read_entry = lowest_set(read_candidates);

  always_comb begin
    for (int t = 0; t < TABLES; t++) begin
      read_select[t] = |(read_onehot & entry_in_table[t]);
    end
  end

  assign rmw_control_en = read_start | rmw_valid | !rst_n;

  bracer_clock_gate u_rmw_control_gate (
    .clk     (clk),
    .en      (rmw_control_en),
    .test_en (scan_en),
    .gclk    (rmw_control_clk)
  );

  always_ff @(posedge rmw_control_clk) begin
    if (!rst_n) begin
      rmw_valid <= 1'b0;
    end else begin
      rmw_valid <= read_start;
    end
  end

  assign rmw_data_en = read_start | !rst_n;

  bracer_clock_gate u_rmw_data_gate (
    .clk     (clk),
    .en      (rmw_data_en),
    .test_en (scan_en),
    .gclk    (rmw_data_clk)
  );

  // a change can merge into the entry in the cycle its read starts, so the count is taken
  // after the merge
  always_comb begin
    read_device = 4'd0;
    read_failed = 1'b0;
    read_count = 4'd0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (read_onehot[i]) begin
        read_device = read_device | entry_device[i];
        read_failed = read_failed | entry_failed[i];
        read_count = read_count | count_next[i];
      end
    end
  end

  always_ff @(posedge rmw_data_clk) begin
    rmw_select <= read_select;
    rmw_entry <= read_entry;
    rmw_device <= read_device;
    rmw_failed <= read_failed;
    rmw_count <= read_count;
  end

  always_comb begin
    rmw_read_word = 8'd0;
    for (int t = 0; t < TABLES; t++) begin
      rmw_read_word = rmw_read_word | (rmw_select[t] ? ram_rdata[t][7:0] : 8'd0);
    end
  end

  assign rmw_word = apply_change(rmw_read_word, rmw_device, rmw_failed, rmw_count);

  // write, one per cycle: tables a waiting lookup needs, then held words, then the new word
  assign write_candidates = (hold_valid | (rmw_valid ? rmw_select : 8'd0)) & ~lookup_read;
  assign write_urgent = write_candidates & lookup_tables;
  assign hold_ready = hold_valid & ~lookup_read;

  always_comb begin
    if (|write_urgent) begin
      write_order = write_urgent;
    end else if (|hold_ready) begin
      write_order = hold_ready;
    end else begin
      write_order = write_candidates;
    end
  end

  assign write_valid = |write_candidates;
  assign write_onehot = lowest_onehot(write_order);
  assign write_table = lowest_set(write_order);
  assign rmw_write = |(write_onehot & ~hold_valid);
  assign hold_load = (rmw_valid & !rmw_write) ? rmw_select : 8'd0;
  assign hold_done = write_onehot & hold_valid;

  always_comb begin
    for (int t = 0; t < TABLES; t++) begin
      table_entry[t] = hold_valid[t] ? hold_entry[t] : rmw_entry;
      table_word[t] = hold_valid[t] ? hold_word[t] : rmw_word;
    end
  end

  always_comb begin
    write_region = 8'd0;
    write_word = 8'd0;
    entry_free = 8'd0;
    for (int t = 0; t < TABLES; t++) begin
      if (write_onehot[t]) begin
        write_region = write_region | write_address[t];
        write_word = write_word | table_word[t];
        entry_free = entry_free | table_onehot(table_entry[t]);
      end
    end
  end


  assign hold_control_en = rmw_valid | |hold_valid | !rst_n;

  bracer_clock_gate u_hold_control_gate (
    .clk     (clk),
    .en      (hold_control_en),
    .test_en (scan_en),
    .gclk    (hold_control_clk)
  );

  always_ff @(posedge hold_control_clk) begin
    if (!rst_n) begin
      hold_valid <= 8'd0;
    end else begin
      hold_valid <= hold_load | (hold_valid & ~hold_done);
    end
  end

  for (genvar t = 0; t < TABLES; t++) begin : g_hold
    logic       hold_en;
    logic       hold_clk;
    logic [7:0] word_q;
    logic [2:0] entry_q;

    assign hold_en = hold_load[t] | !rst_n;

    bracer_clock_gate u_hold_gate (
      .clk     (clk),
      .en      (hold_en),
      .test_en (scan_en),
      .gclk    (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      word_q <= rmw_word;
      entry_q <= rmw_entry;
    end

    assign hold_word[t] = word_q;
    assign hold_entry[t] = entry_q;
  end

  // tables

  for (genvar t = 0; t < TABLES; t++) begin : g_table
    logic [7:0] table_ready;
    logic [7:0] table_preferred;
    logic [7:0] table_first;
    logic [7:0] read_address;

    assign ram_enable[t] = clearing | lookup_read[t] | write_onehot[t] | read_select[t];
    assign ram_write[t] = clearing | write_onehot[t];
    assign ram_wdata[t] = {24'd0, clearing ? 8'd0 : table_word[t]};

    // a busy table can only write and an idle one only start a read, so the address is
    // chosen before the arbiters settle. the read address is this table's own pick by the
    // rule of the read arbiter, which gives the same entry when the table wins.
    assign write_address[t] = entry_region[table_entry[t]];
    assign table_ready = entry_ready & entry_in_table[t];
    assign table_preferred = table_ready & lookup_mask;
    assign table_first = lowest_onehot(|table_preferred ? table_preferred : table_ready);

    always_comb begin
      read_address = 8'd0;
      for (int i = 0; i < ENTRIES; i++) begin
        read_address = read_address | (table_first[i] ? entry_region[i] : 8'd0);
      end
    end

    always_comb begin
      if (clearing) begin
        ram_addr[t] = init_count;
      end else if (lookup_read[t]) begin
        ram_addr[t] = lookup_region;
      end else if (table_busy[t]) begin
        ram_addr[t] = write_address[t];
      end else begin
        ram_addr[t] = read_address;
      end
    end

    bracer_history_ram u_ram (
      .clk    (clk),
      .enable (ram_enable[t]),
      .write  (ram_write[t]),
      .addr   (ram_addr[t]),
      .wdata  (ram_wdata[t]),
      .rdata  (ram_rdata[t])
    );
  end

  // history write log
  assign hlog_control_en = write_valid | hlog_valid | !rst_n;

  bracer_clock_gate u_hlog_control_gate (
    .clk     (clk),
    .en      (hlog_control_en),
    .test_en (scan_en),
    .gclk    (hlog_control_clk)
  );

  always_ff @(posedge hlog_control_clk) begin
    if (!rst_n) begin
      hlog_valid <= 1'b0;
    end else begin
      hlog_valid <= write_valid;
    end
  end

  assign hlog_data_en = write_valid | !rst_n;

  bracer_clock_gate u_hlog_data_gate (
    .clk     (clk),
    .en      (hlog_data_en),
    .test_en (scan_en),
    .gclk    (hlog_data_clk)
  );

  always_ff @(posedge hlog_data_clk) begin
    hlog_table <= write_table;
    hlog_region <= write_region;
    hlog_word <= write_word;
  end

  // reserved lookup bits
  assign reserved_accept = lk_accept & |lk_data[31:25];
  assign reserved_control_en = reserved_accept | reserved_event | !rst_n;

  bracer_clock_gate u_reserved_control_gate (
    .clk     (clk),
    .en      (reserved_control_en),
    .test_en (scan_en),
    .gclk    (reserved_control_clk)
  );

  always_ff @(posedge reserved_control_clk) begin
    if (!rst_n) begin
      reserved_event <= 1'b0;
    end else begin
      reserved_event <= reserved_accept;
    end
  end

  assign reserved_data_en = reserved_accept | !rst_n;

  bracer_clock_gate u_reserved_data_gate (
    .clk     (clk),
    .en      (reserved_data_en),
    .test_en (scan_en),
    .gclk    (reserved_data_clk)
  );

  always_ff @(posedge reserved_data_clk) begin
    reserved_id <= lk_id;
  end

endmodule
