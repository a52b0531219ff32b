`timescale 1ps / 1ps

module tb_lane_regs;
  import fh_pkg::*;

  // CLOCK AND RESETS
  logic clk_core = 1'b0;
  logic por_core = 1'b1;
  logic rst_core = 1'b1;

  always #6667 clk_core = !clk_core;

  // DUT
  logic         rg_valid = 1'b0;
  logic         rg_write = 1'b0;
  logic [15:0]  rg_addr  = '0;
  logic [31:0]  rg_wdata = '0;
  logic         rg_ack;
  logic [31:0]  rg_rdata;
  logic         kt_we;
  logic [4:0]   kt_index;
  logic [127:0] kt_name;
  logic [4:0]   kt_len;
  logic [3:0]   kt_role;
  logic         kt_done = 1'b0;
  logic         kt_unplaced = 1'b0;
  logic [1:0]   price_pos, qty_pos;
  logic [NUM_LANES-1:0] cnt_units = '0;
  logic [NUM_LANES-1:0] cnt_rollbacks = '0;

  lane_regs dut (
    .clk_core, .rst_core, .por_core,
    .rg_valid, .rg_write, .rg_addr, .rg_wdata, .rg_ack, .rg_rdata,
    .kt_we, .kt_index, .kt_name, .kt_len, .kt_role, .kt_done, .kt_unplaced, .price_pos, .qty_pos,
    .cnt_units, .cnt_rollbacks
  );

  // CHECK BOOKKEEPING
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  // REFERENCE
  // The key table as the host last committed it, and the bytes it has staged.
  logic [127:0] model_name [KEY_ENTRIES];
  logic [4:0]   model_len  [KEY_ENTRIES];
  logic [3:0]   model_role [KEY_ENTRIES];
  logic         model_unplaced [KEY_ENTRIES];
  logic [127:0] model_stage;

  function automatic logic [31:0] model_word(input int entry, input int word);
    if (word < 4)  return model_name[entry][127 - 32 * word -: 32];
    if (word == 4) return {model_unplaced[entry], 19'd0, model_role[entry], 3'd0, model_len[entry]};
    return '0;
  endfunction

  task automatic model_clear();
    for (int e = 0; e < KEY_ENTRIES; e++) begin
      model_name[e] = '0;
      model_len[e]  = '0;
      model_role[e] = '0;
      model_unplaced[e] = 1'b0;
    end
    model_stage = '0;
  endtask

  // BUS
  // A request is one cycle of rg_valid. An access to a listed register must be answered by
  // exactly one rg_ack within 64 cycles, as the register bridge requires, and any other
  // access by none, so that the bridge answers it with no such address and zero data.
  function automatic bit listed(input logic [15:0] address);
    if (address[15:8] == 8'h05) return address[7:0] == 8'h00 || (address[7:4] == 4'h1 && !address[1]);
    if (address[15:8] == 8'h10) return address[2:0] <= 3'd4;
    return 1'b0;
  endfunction

  int kt_writes = 0;
  longint last_ack_cycle = -1;
  logic [4:0]   last_index;
  logic [127:0] last_name;
  logic [4:0]   last_len;
  logic [3:0]   last_role;

  always @(posedge clk_core)
    if (kt_we) begin
      kt_writes++;
      last_index = kt_index;
      last_name  = kt_name;
      last_len   = kt_len;
      last_role  = kt_role;
    end

  // TABLE WRITER
  // Answers each entry after 3 to 40 cycles with a random placement status, as the key
  // table does after hashing and probing the name.
  longint cycle = 0;
  longint done_cycle = -1;
  int     writer_wait = 0;
  logic   answer_unplaced;

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    kt_done     <= 1'b0;
    kt_unplaced <= 1'b0;
    if (kt_we) begin
      writer_wait     = $urandom_range(3, 40);
      answer_unplaced = 1'($urandom);
    end else if (writer_wait > 0) begin
      writer_wait--;
      if (writer_wait == 0) begin
        kt_done     <= 1'b1;
        kt_unplaced <= answer_unplaced;
        done_cycle  = cycle;
      end
    end
  end

  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] value);
    int acks = 0;
    @(negedge clk_core);
    rg_valid = 1'b1;
    rg_write = write;
    rg_addr  = address;
    rg_wdata = data;
    @(negedge clk_core);
    rg_valid = 1'b0;
    value = listed(address) ? 'x : '0;
    for (int wait_cycle = 0; wait_cycle < 64; wait_cycle++) begin
      if (rg_ack) begin
        acks++;
        value = rg_rdata;
        last_ack_cycle = cycle;
      end
      if (!rg_ack && rg_rdata != '0) check(1'b0, $sformatf("read data %h without an answer", rg_rdata));
      @(negedge clk_core);
    end
    check(acks == (listed(address) ? 1 : 0),
          $sformatf("%s of %h answered %0d times", write ? "write" : "read", address, acks));
  endtask

  task automatic write_word(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    access(1'b1, address, data, ignored);
  endtask

  task automatic expect_word(input logic [15:0] address, input logic [31:0] want, input string name);
    logic [31:0] got;
    access(1'b0, address, 32'd0, got);
    check(got === want, $sformatf("%s: %h reads %h, expected %h", name, address, got, want));
  endtask

  task automatic expect_entry(input int entry, input string name);
    for (int word = 0; word < 8; word++)
      expect_word(16'h1000 + 16'(8 * entry + word), model_word(entry, word), name);
  endtask

  task automatic stage_word(input int entry, input int word, input logic [31:0] data);
    write_word(16'h1000 + 16'(8 * entry + word), data);
    model_stage[127 - 32 * word -: 32] = data;
  endtask

  // Writing word 4 commits the staged name to the lanes and to the read-back copy.
  // The write is answered only after the table writer, whose status word 4 then shows.
  task automatic commit_entry(input int entry, input logic [4:0] length, input logic [3:0] role);
    int writes_before = kt_writes;
    longint started = cycle;
    write_word(16'h1000 + 16'(8 * entry + 4), {20'd0, role, 3'd0, length});
    check(done_cycle >= started && last_ack_cycle > done_cycle,
          $sformatf("entry %0d write answered at %0d, after the table writer at %0d", entry, last_ack_cycle,
                    done_cycle));
    model_name[entry] = model_stage;
    model_len[entry]  = length;
    model_role[entry] = role;
    model_unplaced[entry] = answer_unplaced;
    check(kt_writes == writes_before + 1 && last_index == 5'(entry) && last_name == model_stage
          && last_len == length && last_role == role,
          $sformatf("entry %0d handed to the lanes once and whole", entry));
  endtask

  task automatic power_on();
    por_core = 1'b1;
    rst_core = 1'b1;
    repeat (4) @(posedge clk_core);
    @(negedge clk_core);
    por_core = 1'b0;
    rst_core = 1'b0;
    model_clear();
  endtask

  // SEQUENCE
  localparam logic [7:0] UNLISTED_LANE_OFFSETS [5] = '{8'h01, 8'h0F, 8'h12, 8'h1F, 8'hFF};

  initial begin
    logic [31:0] data;
    bit          answered;
    int          entry, word;

    power_on();

    // power-on state
    expect_word(16'h0500, 32'h10, "LEVEL_POSITIONS after power-on");
    for (int e = 0; e < KEY_ENTRIES; e++) expect_entry(e, "after power-on");

    // staged bytes stay invisible until word 4 is written
    for (int w = 0; w < 4; w++) stage_word(5, w, $urandom);
    expect_entry(5, "staged, not yet committed");
    commit_entry(5, 5'd6, 4'd1);
    expect_entry(5, "right after its word 4 write");
    check(kt_writes == 1, "staging writes do not reach the lanes");

    // the same entry written again, and its neighbours untouched
    for (int w = 0; w < 4; w++) stage_word(5, w, $urandom);
    commit_entry(5, 5'd16, 4'd10);
    expect_entry(5, "rewritten");
    expect_entry(4, "neighbour below");
    expect_entry(6, "neighbour above");

    // random traffic, each commit read back at once and another word read at random
    for (int step = 0; step < 300; step++) begin
      entry = $urandom_range(0, KEY_ENTRIES - 1);
      for (int w = 0; w < 4; w++)
        if ($urandom_range(0, 3) != 0) stage_word(entry, w, $urandom);
      commit_entry(entry, 5'($urandom), 4'($urandom));
      word = $urandom_range(0, 7);
      expect_word(16'h1000 + 16'(8 * entry + word), model_word(entry, word), "read right after commit");
      entry = $urandom_range(0, KEY_ENTRIES - 1);
      word = $urandom_range(0, 7);
      expect_word(16'h1000 + 16'(8 * entry + word), model_word(entry, word), "random read");
    end
    for (int e = 0; e < KEY_ENTRIES; e++) expect_entry(e, "after random traffic");

    // lane counters
    write_word(16'h0500, 32'h23);
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      repeat (lane + 3) begin
        @(negedge clk_core);
        cnt_units[lane] = 1'b1;
        cnt_rollbacks[lane] = lane == 2;
        @(negedge clk_core);
        cnt_units = '0;
        cnt_rollbacks = '0;
      end
    end
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      expect_word(16'h0510 + 16'(4 * lane), 32'(lane + 3), $sformatf("MESSAGES of lane %0d", lane));
      expect_word(16'h0511 + 16'(4 * lane), lane == 2 ? 32'd5 : 32'd0, $sformatf("ROLLBACKS of lane %0d", lane));
    end

    // unlisted offsets of the lane window
    foreach (UNLISTED_LANE_OFFSETS[i]) begin
      write_word(16'h0500 + 16'(UNLISTED_LANE_OFFSETS[i]), 32'hFFFF_FFFF);
      expect_word(16'h0500 + 16'(UNLISTED_LANE_OFFSETS[i]), 32'd0, "unlisted lane offset");
    end
    expect_word(16'h0500, 32'h23, "LEVEL_POSITIONS after unlisted writes");

    // a core reset alone keeps the configuration and the table and clears the counters,
    // and the access in the first cycle after it is served
    @(negedge clk_core);
    rst_core = 1'b1;
    repeat (5) @(negedge clk_core);
    rst_core = 1'b0;
    rg_valid = 1'b1;
    rg_write = 1'b0;
    rg_addr  = 16'h1004 + 16'(8 * 5);
    @(negedge clk_core);
    rg_valid = 1'b0;
    answered = 1'b0;
    for (int cycle = 0; cycle < 64 && !answered; cycle++) begin
      if (rg_ack) begin
        answered = 1'b1;
        data     = rg_rdata;
      end
      @(negedge clk_core);
    end
    check(answered && data === model_word(5, 4),
          $sformatf("read in the first cycle after a core reset gives %h", data));
    expect_word(16'h0500, 32'h23, "LEVEL_POSITIONS kept by a core reset");
    expect_word(16'h0510, 32'd0, "MESSAGES cleared by a core reset");
    for (int e = 0; e < KEY_ENTRIES; e++) expect_entry(e, "after a core reset");

    // power-on clears the table even though the block RAM still holds it
    power_on();
    expect_word(16'h0500, 32'h10, "LEVEL_POSITIONS after a second power-on");
    for (int e = 0; e < KEY_ENTRIES; e++) expect_entry(e, "after a second power-on");
    for (int w = 0; w < 4; w++) stage_word(9, w, $urandom);
    commit_entry(9, 5'd3, 4'd2);
    expect_entry(9, "written after the second power-on");
    expect_entry(10, "unwritten after the second power-on");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "tb_lane_regs failed");
    $finish;
  end

  initial begin
    #100ms;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "tb_lane_regs timed out");
  end

endmodule
