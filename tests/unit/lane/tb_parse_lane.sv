`timescale 1ns / 1ps

module tb_parse_lane;
  import fh_pkg::*;

  logic clk_core = 1'b0;
  logic rst_core = 1'b1;
  logic por_core = 1'b1;

  always #5 clk_core = !clk_core;

  logic [35:0]  li_data;
  logic         li_valid;
  logic         li_ready;
  logic [75:0]  it_data;
  logic         it_valid;
  logic         it_ready;
  logic         hd_valid, hd_sym_valid, hd_type_valid, hd_snapshot;
  logic [127:0] hd_sym_name;
  logic [4:0]   hd_sym_len;
  logic [9:0]   hd_sym_hash;
  logic         kt_we;
  logic [4:0]   kt_index;
  logic [127:0] kt_name;
  logic [4:0]   kt_len;
  logic [3:0]   kt_role;
  logic         kt_done, kt_unplaced;
  logic [1:0]   price_pos, qty_pos;
  logic         cnt_units, cnt_rollbacks;

  // The lane under test takes the port given by +port, and the other three ports stay idle.
  int                                             port;
  logic [NUM_LANES-1:0]                           lane_read, lane_hold;
  logic [NUM_LANES-1:0][lane_pkg::KT_SLOT_W-1:0]  lane_slot;
  lane_pkg::key_row_t [NUM_LANES-1:0]             lane_row;
  logic                                           kt_read, kt_hold;
  logic [lane_pkg::KT_SLOT_W-1:0]                 kt_slot;
  lane_pkg::key_row_t                             kt_row;

  always_comb begin
    lane_read       = '0;
    lane_slot       = '0;
    lane_read[port] = kt_read;
    lane_slot[port] = kt_slot;
  end

  assign kt_row  = lane_row[port];
  assign kt_hold = lane_hold[port];

  key_table table_writer (
    .clk_core, .por_core,
    .kt_we, .kt_index, .kt_name, .kt_len, .kt_role, .kt_done, .kt_unplaced,
    .lane_read, .lane_slot, .lane_row, .lane_hold
  );

  logic drained;

  parse_lane dut (.*);

  // STALL PATTERN
  int unsigned seed;
  int          input_gap_percent;
  int          ready_percent;
  int          hold_cycles;
  longint      cycle;

  always_ff @(posedge clk_core) begin
    cycle <= cycle + 1;
    if (hold_cycles > 0)
      hold_cycles <= hold_cycles - 1;
  end

  always_ff @(posedge clk_core)
    it_ready <= hold_cycles == 0 && ($urandom % 100) < ready_percent;

  // OBSERVATION LOG
  int log;
  logic [145:0] last_head;
  logic [145:0] head_now;
  int units_seen, rollbacks_seen;

  assign head_now = {hd_valid, hd_sym_valid, hd_sym_name, hd_sym_len, hd_sym_hash, hd_type_valid, hd_snapshot};

  always @(posedge clk_core) begin
    if (!rst_core) begin
      if (head_now !== last_head) begin
        $fdisplay(log, "D %0d %0d %0d %032h %0d %03h %0d %0d", cycle, hd_valid, hd_sym_valid,
                  hd_sym_name, hd_sym_len, hd_sym_hash, hd_type_valid, hd_snapshot);
        last_head = head_now;
      end
      if (it_valid && it_data[75:72] != IT_END && !(hd_sym_valid && hd_type_valid))
        $fdisplay(log, "X %0d", cycle);
      if (it_valid && it_ready)
        $fdisplay(log, "I %0d %019h", cycle, it_data);
      if (cnt_units)
        units_seen++;
      if (cnt_rollbacks)
        rollbacks_seen++;
    end
  end

  // STIMULUS
  int    stim, code;
  string op;
  logic [35:0]  word;
  int           word_index;
  logic [127:0] name;
  int           a, b, c;

  task automatic wait_idle();
    int quiet;
    quiet = 0;
    while (quiet < 200) begin
      @(posedge clk_core);
      quiet = (it_valid || li_valid || hd_valid) ? 0 : quiet + 1;
    end
  endtask

  // The entry stays on the inputs until the writer answers, as the register block keeps it.
  task automatic write_key(input int index, input int length, input int role, input logic [127:0] text);
    @(posedge clk_core);
    kt_we    <= 1'b1;
    kt_index <= 5'(index);
    kt_len   <= 5'(length);
    kt_role  <= 4'(role);
    kt_name  <= text;
    @(posedge clk_core);
    kt_we <= 1'b0;
    while (!kt_done)
      @(posedge clk_core);
    $fdisplay(log, "S %0d %0d %0d", cycle, index, kt_unplaced);
  endtask

  initial begin
    string stim_name, log_name;
    if (!$value$plusargs("stim=%s", stim_name)) $fatal(1, "no +stim");
    if (!$value$plusargs("log=%s", log_name)) $fatal(1, "no +log");
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("gap=%d", input_gap_percent)) input_gap_percent = 20;
    if (!$value$plusargs("ready=%d", ready_percent)) ready_percent = 70;
    if (!$value$plusargs("port=%d", port)) port = 0;
    void'($urandom(seed));
    stim = $fopen(stim_name, "r");
    if (stim == 0) $fatal(1, "cannot open %s", stim_name);
    log = $fopen(log_name, "w");
    if (log == 0) $fatal(1, "cannot open %s", log_name);

    cycle = 0;
    hold_cycles = 0;
    last_head = '1;
    li_valid = 1'b0;
    li_data = '0;
    kt_we = 1'b0;
    kt_index = '0;
    kt_name = '0;
    kt_len = '0;
    kt_role = '0;
    price_pos = 2'd0;
    qty_pos = 2'd1;
    units_seen = 0;
    rollbacks_seen = 0;
    repeat (4) @(posedge clk_core);
    por_core <= 1'b0;
    rst_core <= 1'b0;
    @(posedge clk_core);

    while ($fscanf(stim, "%s", op) == 1) begin
      case (op)
        "K", "N": begin
          code = $fscanf(stim, "%d %d %d %h", a, b, c, name);
          if (op == "K")
            wait_idle();
          write_key(a, b, c, name);
        end
        "P": begin
          code = $fscanf(stim, "%d %d", a, b);
          wait_idle();
          price_pos <= 2'(a);
          qty_pos   <= 2'(b);
        end
        "H": begin
          code = $fscanf(stim, "%d", a);
          hold_cycles = a;
        end
        "R": begin
          code = $fscanf(stim, "%d", a);
          repeat (200) @(posedge clk_core);
          rst_core <= 1'b1;
          repeat (a) @(posedge clk_core);
          rst_core <= 1'b0;
          $fdisplay(log, "R %0d", cycle);
        end
        "W": begin
          code = $fscanf(stim, "%h %d", word, word_index);
          while (($urandom % 100) < input_gap_percent) begin
            li_valid <= 1'b0;
            @(posedge clk_core);
          end
          li_valid <= 1'b1;
          li_data  <= word;
          @(posedge clk_core);
          while (!li_ready)
            @(posedge clk_core);
          if (word[35:32] > 4'd3)
            $fdisplay(log, "A %0d %0d", cycle, word_index);
          li_valid <= 1'b0;
        end
        default: $fatal(1, "bad stimulus op %s", op);
      endcase
    end

    wait_idle();
    $fdisplay(log, "C %0d %0d", units_seen, rollbacks_seen);
    $fclose(log);
    $finish;
  end

  initial begin
    #50ms;
    $display("tb_parse_lane: time-out");
    $fatal(1, "time-out");
  end

endmodule
