`timescale 1ps / 1fs

module tb_gray_fifo;
  import fh_pkg::*;

  real write_period = 8000.0;
  real read_period  = 13333.333;

  logic clk_wr = 1'b0;
  logic clk_rd = 1'b0;

  initial begin
    if ($value$plusargs("write_period=%f", write_period)) ;
    if ($value$plusargs("read_period=%f", read_period)) ;
  end

  always #(write_period / 2.0) clk_wr = !clk_wr;
  always #(read_period / 2.0)  clk_rd = !clk_rd;

  logic por_request = 1'b1;
  logic write_reset_request = 1'b0;
  logic read_reset_request = 1'b0;
  logic por_wr, rst_wr, por_rd, rst_rd;

  reset_sync u_write_reset (
    .clk(clk_wr), .por_request, .reset_request(write_reset_request), .por(por_wr), .rst(rst_wr)
  );
  reset_sync u_read_reset (
    .clk(clk_rd), .por_request, .reset_request(read_reset_request), .por(por_rd), .rst(rst_rd)
  );

  localparam int ADDR_W = 4;

  logic             wr_valid, wr_ready, rd_valid, rd_ready;
  logic [15:0]      wr_data, rd_data;
  logic [ADDR_W:0]  wr_used;

  gray_fifo #(.WIDTH(16), .ADDR_W(ADDR_W), .DISTRIBUTED(1'b1)) dut (.*);

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  // WRITER
  int  write_stall = 20;
  int  read_stall  = 20;
  int  to_write    = 0;
  logic [15:0] next_value = 0;
  int  over_depth  = 0;

  assign wr_valid = to_write > 0 && ($urandom_range(99) >= write_stall);
  assign wr_data  = next_value;

  always @(posedge clk_wr) begin
    if (wr_valid && wr_ready) begin
      next_value <= next_value + 16'd1;
      to_write   <= to_write - 1;
    end
    if (wr_used > (1 << ADDR_W)) over_depth++;
  end

  // READER
  logic [15:0] expected_value = 0;
  int          order_errors = 0;
  int          received = 0;
  int          offered_in_reset = 0;

  assign rd_ready = $urandom_range(99) >= read_stall;

  always @(posedge clk_rd)
    if (rd_valid && rd_ready) begin
      if (rst_rd) begin
        offered_in_reset++;
      end else begin
        if (rd_data != expected_value) order_errors++;
        expected_value <= rd_data + 16'd1;
        received++;
      end
    end

  task automatic run_until_empty(input int count, input string name);
    int waited = 0;
    to_write = count;
    while ((to_write > 0 || rd_valid || expected_value != next_value) && waited < 200000) begin
      @(posedge clk_rd);
      waited++;
    end
    check(to_write == 0 && expected_value == next_value && order_errors == 0 && over_depth == 0,
          $sformatf("%s: %0d words, next %0d, order errors %0d", name, received, next_value,
                    order_errors));
  endtask

  initial begin
    repeat (3) @(posedge clk_rd);
    por_request = 1'b0;
    repeat (6) @(posedge clk_rd);
    check(!rd_valid && wr_used == 0, "empty after power-on");

    run_until_empty(2000, "random stalls on both sides");

    read_stall = 95;
    run_until_empty(500, "reader slow, FIFO full most of the time");
    read_stall = 20;

    write_stall = 90;
    run_until_empty(300, "writer slow, FIFO empty most of the time");
    write_stall = 0;

    // write-side reset while words flow
    fork
      run_until_empty(3000, "write-side reset mid-traffic");
      begin
        repeat (200) @(posedge clk_wr);
        write_reset_request = 1'b1;
        repeat (30) @(posedge clk_wr);
        write_reset_request = 1'b0;
      end
    join

    // read-side reset while words flow
    read_stall = 50;
    fork
      run_until_empty(3000, "read-side reset mid-traffic");
      begin
        repeat (200) @(posedge clk_rd);
        read_reset_request = 1'b1;
        repeat (30) @(posedge clk_rd);
        read_reset_request = 1'b0;
      end
    join
    check(offered_in_reset > 0, "reader offered words during the read-side reset, and none was lost");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "tb_gray_fifo failed");
    $finish;
  end

  initial begin
    #100ms;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "tb_gray_fifo timed out");
  end

endmodule
