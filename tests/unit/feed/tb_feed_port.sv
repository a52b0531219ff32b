`timescale 1ps / 1fs

module tb_feed_port;
  import fh_pkg::*;

  typedef byte unsigned bytes_t[$];

  // CLOCKS
  real rx_period   = 8000.0;
  real core_period = 13333.333;

  logic rgmii_rxc = 1'b0;
  logic clk_core  = 1'b0;

  initial begin
    if ($value$plusargs("rx_period=%f", rx_period)) ;
    $display("rx period %0.3f ps, core period %0.3f ps", rx_period, core_period);
  end

  always #(rx_period / 2.0)   rgmii_rxc = !rgmii_rxc;
  always #(core_period / 2.0) clk_core  = !clk_core;

  // RESETS
  logic por_request = 1'b1;
  logic rx_reset_request = 1'b0;
  logic core_reset_request = 1'b0;
  logic por_rx, rst_rx, por_core, rst_core, clk_rx;

  reset_sync u_rx_reset (
    .clk(rgmii_rxc), .por_request, .reset_request(rx_reset_request), .por(por_rx), .rst(rst_rx)
  );
  reset_sync u_core_reset (
    .clk(clk_core), .por_request, .reset_request(core_reset_request), .por(por_core), .rst(rst_core)
  );

  // DUT
  logic        rgmii_rx_ctl = 1'b0;
  logic [3:0]  rgmii_rxd = 4'd0;
  logic        rg_valid = 1'b0, rg_write = 1'b0;
  logic [15:0] rg_addr = '0;
  logic [31:0] rg_wdata = '0;
  logic        rg_ack;
  logic [31:0] rg_rdata;
  logic        link_ok;
  logic        clock_good = 1'b1;
  logic [35:0] pb_data;
  logic        pb_valid, pb_ready, pb_status_valid, pb_status_good, pb_status_pop;
  logic        port_up;

  feed_port #(.BASE(16'h0100)) dut (.*);

  // CHECK BOOKKEEPING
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

  // CRC AND FRAME BUILDING
  function automatic logic [31:0] crc32(input bytes_t data);
    logic [31:0] crc = '1;
    foreach (data[k])
      for (int i = 0; i < 8; i++)
        crc = (crc >> 1) ^ ((crc[0] ^ data[k][i]) ? 32'hEDB88320 : 32'h0);
    return ~crc;
  endfunction

  localparam logic [47:0] OUR_MAC  = 48'h02_00_00_00_00_0A;
  localparam logic [31:0] OUR_IP   = 32'h0A_00_00_0A;
  localparam logic [15:0] OUR_PORT = 16'd5001;

  typedef enum int {
    GOOD, BAD_FCS, WRONG_PORT, WRONG_IP, WRONG_MAC, BAD_CHECKSUM, VLAN, FRAGMENT,
    LENGTH_MISMATCH, TRUNCATED
  } variant_t;

  function automatic bytes_t build_frame(input bytes_t payload, input variant_t variant);
    bytes_t frame;
    int udp_length = payload.size() + 8;
    int total_length = udp_length + 20;
    logic [31:0] sum = 0;
    logic [15:0] checksum;
    logic [47:0] mac = variant == WRONG_MAC ? OUR_MAC ^ 48'h1 : OUR_MAC;
    logic [31:0] ip = variant == WRONG_IP ? OUR_IP ^ 32'h100 : OUR_IP;
    logic [15:0] port = variant == WRONG_PORT ? OUR_PORT + 16'd1 : OUR_PORT;
    logic [31:0] fcs;

    if (variant == TRUNCATED) begin
      udp_length += 16;
      total_length += 16;
    end
    if (variant == LENGTH_MISMATCH) udp_length -= 1;

    for (int i = 5; i >= 0; i--) frame.push_back(mac[8 * i +: 8]);
    for (int i = 0; i < 6; i++) frame.push_back(8'h10 + i);
    frame.push_back(variant == VLAN ? 8'h81 : 8'h08);
    frame.push_back(8'h00);

    frame.push_back(8'h45);
    frame.push_back(8'h00);
    frame.push_back(8'(total_length >> 8));
    frame.push_back(8'(total_length));
    frame.push_back(8'h12);
    frame.push_back(8'h34);
    frame.push_back(variant == FRAGMENT ? 8'h60 : 8'h40);
    frame.push_back(8'h00);
    frame.push_back(8'd64);
    frame.push_back(8'd17);
    frame.push_back(8'h00);
    frame.push_back(8'h00);
    for (int i = 3; i >= 0; i--) frame.push_back(8'hC0 + 8'(i));
    for (int i = 3; i >= 0; i--) frame.push_back(ip[8 * i +: 8]);
    for (int i = 14; i < 34; i += 2) sum += {frame[i], frame[i + 1]};
    sum = (sum & 32'hFFFF) + (sum >> 16);
    sum = (sum & 32'hFFFF) + (sum >> 16);
    checksum = ~sum[15:0];
    if (variant == BAD_CHECKSUM) checksum ^= 16'h0100;
    frame[24] = checksum[15:8];
    frame[25] = checksum[7:0];

    frame.push_back(8'h30);
    frame.push_back(8'h39);
    frame.push_back(port[15:8]);
    frame.push_back(port[7:0]);
    frame.push_back(8'(udp_length >> 8));
    frame.push_back(8'(udp_length));
    frame.push_back(8'h00);
    frame.push_back(8'h00);
    foreach (payload[i]) frame.push_back(payload[i]);
    while (frame.size() < 60) frame.push_back(8'h00);

    fcs = crc32(frame);
    if (variant == BAD_FCS) fcs ^= 32'h0000_8000;
    for (int i = 0; i < 4; i++) frame.push_back(fcs[8 * i +: 8]);
    return frame;
  endfunction

  function automatic bytes_t random_payload(input int length, input int tag);
    bytes_t payload;
    for (int i = 0; i < length; i++)
      payload.push_back(i < 8 ? 8'(tag >> (8 * (7 - i))) : 8'($urandom));
    return payload;
  endfunction

  // RGMII DRIVER
  // Data changes a quarter period after each edge, so it is centred on the RXC edges
  // as the PHY's 2 ns delay leaves it.
  logic [3:0] idle_status = 4'b1101;

  task automatic drive_byte(input logic [7:0] value, input logic dv, input logic er);
    @(negedge rgmii_rxc);
    #(rx_period / 4.0);
    rgmii_rxd    = value[3:0];
    rgmii_rx_ctl = dv;
    @(posedge rgmii_rxc);
    #(rx_period / 4.0);
    rgmii_rxd    = value[7:4];
    rgmii_rx_ctl = dv ^ er;
  endtask

  task automatic idle(input int bytes);
    repeat (bytes) drive_byte({idle_status, idle_status}, 1'b0, 1'b0);
  endtask

  task automatic send_raw(input bytes_t frame, input int cut_after = -1);
    repeat (7) drive_byte(8'h55, 1'b1, 1'b0);
    drive_byte(8'hD5, 1'b1, 1'b0);
    foreach (frame[i]) begin
      if (i == cut_after) break;
      drive_byte(frame[i], 1'b1, 1'b0);
    end
    idle(12);
  endtask

  // EXPECTED FRAMES
  typedef struct {
    int         length;
    bytes_t     payload;
    logic [3:0] end_bits;
    bit         aborted;
  } expected_t;

  expected_t expected[$];

  task automatic send(input bytes_t payload, input variant_t variant, input bit written);
    expected_t entry;
    send_raw(build_frame(payload, variant));
    if (written) begin
      entry.payload = payload;
      entry.length  = variant == TRUNCATED ? payload.size() + 16 : payload.size();
      entry.aborted = 1'b0;
      case (variant)
        BAD_FCS:   entry.end_bits = 4'b0010;
        TRUNCATED: entry.end_bits = 4'b0100;
        default:   entry.end_bits = 4'b0001;
      endcase
      expected.push_back(entry);
    end
  endtask

  // CORE-SIDE READER
  bit         reader_enabled = 1'b1;
  int         stall_percent = 30;
  bytes_t     got_payload;
  int         got_length;
  bit         in_frame = 1'b0;
  int         frame_errors = 0;
  int         frames_checked = 0;
  int         status_errors = 0;

  assign pb_ready      = reader_enabled && !rst_core && ($urandom_range(99) >= stall_percent);
  assign pb_status_pop = pb_ready && pb_valid && pb_data[35:34] == PB_END;

  task automatic frame_done(input logic [3:0] end_bits);
    expected_t entry;
    bit ok;
    if (expected.size() == 0) begin
      $display("  unexpected frame of %0d bytes", got_length);
      frame_errors++;
      return;
    end
    entry = expected.pop_front();
    ok = got_length == entry.length;
    if (entry.aborted) begin
      ok = ok && end_bits == 4'b1000 && got_payload.size() <= entry.payload.size();
      foreach (got_payload[i]) ok = ok && got_payload[i] == entry.payload[i];
    end else begin
      ok = ok && end_bits == entry.end_bits;
      if (end_bits[2]) begin
        ok = ok && got_payload.size() < entry.length;
      end else begin
        ok = ok && got_payload.size() == entry.payload.size();
      end
      foreach (got_payload[i]) ok = ok && got_payload[i] == entry.payload[i];
    end
    if (!ok) begin
      $display("  frame mismatch: length %0d/%0d, bytes %0d, end %b/%b", got_length,
               entry.payload.size(), got_payload.size(), end_bits, entry.end_bits);
      frame_errors++;
    end
    frames_checked++;
  endtask

  always @(posedge clk_core) begin
    if (pb_valid && pb_ready) begin
      case (pb_data[35:34])
        PB_START: begin
          if (in_frame) begin
            $display("  start word inside a frame");
            frame_errors++;
          end
          in_frame = 1'b1;
          got_length = int'(pb_data[15:0]);
          got_payload.delete();
        end
        PB_DATA: begin
          if (!in_frame) begin
            $display("  data word outside a frame");
            frame_errors++;
          end
          for (int i = 0; i <= int'(pb_data[33:32]); i++)
            got_payload.push_back(pb_data[31 - 8 * i -: 8]);
        end
        PB_END: begin
          if (!pb_status_valid || pb_status_good != pb_data[0]) status_errors++;
          in_frame = 1'b0;
          frame_done(pb_data[3:0]);
        end
        default: frame_errors++;
      endcase
    end
  end

  // REGISTER ACCESS
  // Bus signals change on the falling edge, away from the edge the DUT samples.
  task automatic register(input bit write, input logic [15:0] address, input logic [31:0] data,
                          output bit acked, output logic [31:0] value);
    @(negedge rgmii_rxc);
    rg_valid = 1'b1;
    rg_write = write;
    rg_addr  = address;
    rg_wdata = data;
    @(negedge rgmii_rxc);
    rg_valid = 1'b0;
    acked = 1'b0;
    value = '0;
    for (int i = 0; i < 64 && !acked; i++) begin
      if (rg_ack) begin
        acked = 1'b1;
        value = rg_rdata;
      end
      @(negedge rgmii_rxc);
    end
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    bit acked;
    logic [31:0] value;
    register(1'b1, address, data, acked, value);
    check(acked, $sformatf("register write 0x%04h answered", address));
  endtask

  task automatic expect_counter(input logic [15:0] address, input int want, input string name);
    bit acked;
    logic [31:0] value;
    register(1'b0, address, '0, acked, value);
    check(acked && value == want, $sformatf("%s is %0d (read %0d)", name, want, value));
  endtask

  task automatic drain(input string name);
    int waited = 0;
    while ((expected.size() != 0 || pb_valid) && waited < 20000) begin
      @(posedge clk_core);
      waited++;
    end
    check(expected.size() == 0 && frame_errors == 0 && status_errors == 0,
          $sformatf("%s: %0d frames checked, %0d left, %0d errors", name, frames_checked,
                    expected.size(), frame_errors + status_errors));
  endtask

  // SEQUENCE
  int written_count = 0;
  int fcs_count = 0;
  int filtered_count = 0;
  int frame_count = 0;
  int overflow_count = 0;

  initial begin
    bit acked;
    logic [31:0] value;
    bytes_t payload;
    bytes_t sanity;
    int base_tag = 1000;

    for (int i = 0; i < 9; i++) sanity.push_back(8'h31 + 8'(i));
    check(crc32(sanity) == 32'hCBF43926, "testbench CRC-32 of 123456789");

    idle(4);
    por_request = 1'b0;
    idle(20);

    // configuration and in-band status
    write_register(16'h0100, {16'd0, OUR_MAC[47:32]});
    write_register(16'h0101, OUR_MAC[31:0]);
    write_register(16'h0102, OUR_IP);
    write_register(16'h0103, {16'd0, OUR_PORT});
    write_register(16'h0104, 32'd1);
    register(1'b0, 16'h0101, '0, acked, value);
    check(acked && value == OUR_MAC[31:0], "MAC_LO reads back");
    register(1'b0, 16'h0105, '0, acked, value);
    check(!acked, "unused offset 0x05 is not answered");
    register(1'b0, 16'h0200, '0, acked, value);
    check(!acked, "port B window is not answered by port A");
    expect_counter(16'h0108, 13, "INBAND");
    repeat (10) @(posedge clk_core);
    check(port_up, "port up with link, clock good and no reset");

    // good frames of every length class
    for (int n = 10; n < 40; n++) begin
      send(random_payload(n, base_tag++), GOOD, 1'b1);
      frame_count++;
      written_count++;
    end
    for (int k = 0; k < 20; k++) begin
      send(random_payload($urandom_range(40, 1400), base_tag++), GOOD, 1'b1);
      frame_count++;
      written_count++;
    end
    drain("good frames");

    // bad FCS and truncated frames are written with their cause
    send(random_payload(100, base_tag++), BAD_FCS, 1'b1);
    send(random_payload(17, base_tag++), TRUNCATED, 1'b1);
    send(random_payload(64, base_tag++), GOOD, 1'b1);
    frame_count += 3;
    written_count += 3;
    fcs_count += 1;
    drain("bad FCS and length error");

    // filtered frames never reach the buffer
    send(random_payload(50, base_tag++), WRONG_PORT, 1'b0);
    send(random_payload(50, base_tag++), WRONG_IP, 1'b0);
    send(random_payload(50, base_tag++), WRONG_MAC, 1'b0);
    send(random_payload(50, base_tag++), BAD_CHECKSUM, 1'b0);
    send(random_payload(50, base_tag++), VLAN, 1'b0);
    send(random_payload(50, base_tag++), FRAGMENT, 1'b0);
    send(random_payload(50, base_tag++), LENGTH_MISMATCH, 1'b0);
    send(random_payload(9, base_tag++), GOOD, 1'b0);
    frame_count += 8;
    filtered_count += 8;
    write_register(16'h0104, 32'd0);
    send(random_payload(50, base_tag++), WRONG_MAC, 1'b1);
    write_register(16'h0104, 32'd1);
    frame_count += 1;
    written_count += 1;
    drain("filtered frames");

    // runts: a short frame with a good FCS, a fragment without SFD, one with 3 bytes
    payload = '{8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06, 8'h07, 8'h08, 8'h09, 8'h0A,
                8'h0B, 8'h0C, 8'h0D, 8'h0E, 8'h0F, 8'h10, 8'h11, 8'h12, 8'h13, 8'h14};
    begin
      logic [31:0] fcs;
      fcs = crc32(payload);
      for (int i = 0; i < 4; i++) payload.push_back(fcs[8 * i +: 8]);
    end
    send_raw(payload);
    send_raw('{8'hAA, 8'hBB, 8'hCC});
    repeat (3) drive_byte(8'h55, 1'b1, 1'b0);
    idle(12);
    send(random_payload(30, base_tag++), GOOD, 1'b1);
    frame_count += 3;
    filtered_count += 1;
    fcs_count += 1;
    written_count += 1;
    drain("runt frames");

    expect_counter(16'h0110, frame_count, "FRAMES");
    expect_counter(16'h0111, fcs_count, "FCS_ERRORS");
    expect_counter(16'h0112, filtered_count, "FILTERED");
    expect_counter(16'h0114, written_count, "WRITTEN");

    // too large for the room left: the reader stops, the buffer fills
    reader_enabled = 1'b0;
    for (int k = 0; k < 5; k++) begin
      send(random_payload(1400, base_tag++), GOOD, 1'b1);
      written_count++;
    end
    send(random_payload(1400, base_tag++), GOOD, 1'b0);
    overflow_count++;
    send(random_payload(200, base_tag++), GOOD, 1'b1);
    written_count++;
    send(random_payload(1000, base_tag++), GOOD, 1'b0);
    overflow_count++;
    frame_count += 8;
    expect_counter(16'h0113, overflow_count, "OVERFLOWS with the reader stopped");
    reader_enabled = 1'b1;
    drain("buffer full");
    send(random_payload(1400, base_tag++), GOOD, 1'b1);
    frame_count++;
    written_count++;
    drain("room again after the reader resumed");

    // receive reset in the middle of a payload
    begin
      expected_t entry;
      payload = random_payload(600, base_tag++);
      entry.payload = payload;
      entry.length  = payload.size();
      entry.aborted = 1'b1;
      entry.end_bits = 4'b1000;
      expected.push_back(entry);
      fork
        send_raw(build_frame(payload, GOOD), 300);
        begin
          repeat (200) @(posedge rgmii_rxc);
          rx_reset_request = 1'b1;
          repeat (2) @(posedge rgmii_rxc);
        end
      join
      register(1'b0, 16'h0110, '0, acked, value);
      check(!acked, "register access during a receive reset times out");
      repeat (10) @(posedge clk_core);
      check(!port_up, "port down during a receive reset");
      @(negedge rgmii_rxc);
      rx_reset_request = 1'b0;
      wait (!rst_rx);
      // first cycle after the reset ends
      @(negedge rgmii_rxc);
      rg_valid = 1'b1;
      rg_write = 1'b0;
      rg_addr  = 16'h0115;
      @(negedge rgmii_rxc);
      rg_valid = 1'b0;
      check(rg_ack && rg_rdata == 1, "ABORTED read in the first cycle after the reset is 1");
      check(dut.mac_address == OUR_MAC, "configuration kept through a receive reset");
    end
    send(random_payload(80, base_tag++), GOOD, 1'b1);
    drain("aborted frame then a good one");
    expect_counter(16'h0114, 1, "WRITTEN cleared by the receive reset");
    repeat (10) @(posedge clk_core);
    check(port_up, "port up again after the receive reset");

    // core reset while frames wait: no pointer moves, the stream continues
    reader_enabled = 1'b0;
    send(random_payload(100, base_tag++), GOOD, 1'b1);
    send(random_payload(100, base_tag++), GOOD, 1'b1);
    @(posedge clk_core);
    core_reset_request = 1'b1;
    repeat (5) @(posedge clk_core);
    check(!pb_valid && !pb_status_valid && !port_up, "core side shows nothing during a core reset");
    core_reset_request = 1'b0;
    wait (!rst_core);
    reader_enabled = 1'b1;
    drain("frames read after a core reset");

    // link and clock monitor
    idle_status = 4'b0000;
    idle(20);
    repeat (6) @(posedge clk_core);
    check(!port_up && !link_ok, "port down with in-band link down");
    idle_status = 4'b1011;
    idle(20);
    repeat (6) @(posedge clk_core);
    check(!port_up, "port down at 100 Mb/s");
    idle_status = 4'b1101;
    idle(20);
    repeat (6) @(posedge clk_core);
    check(port_up, "port up at 1000 Mb/s full duplex");
    clock_good = 1'b0;
    repeat (6) @(posedge clk_core);
    check(!port_up, "port down when the clock monitor drops clock good");
    clock_good = 1'b1;

    // back-to-back line rate with the reader stalling
    stall_percent = 60;
    for (int k = 0; k < 40; k++) begin
      bytes_t frame;
      expected_t entry;
      entry.payload = random_payload($urandom_range(10, 300), base_tag++);
      entry.length = entry.payload.size();
      entry.end_bits = 4'b0001;
      entry.aborted = 1'b0;
      expected.push_back(entry);
      send_raw(build_frame(entry.payload, GOOD));
    end
    drain("line rate with a stalling reader");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "tb_feed_port failed");
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "tb_feed_port timed out");
  end

endmodule
