// Feed port receive side: RGMII capture, MAC, filter, port buffer and registers.
module feed_port
  import fh_pkg::*;
#(
  parameter logic [15:0] BASE = 16'h0100
) (
  // RGMII RECEIVE PINS
  input  logic        rgmii_rxc,
  input  logic        rgmii_rx_ctl,
  input  logic [3:0]  rgmii_rxd,

  // RECEIVE DOMAIN
  output logic        clk_rx,           // rgmii_rxc passed through
  input  logic        por_rx,
  input  logic        rst_rx,
  input  logic        rg_valid,
  input  logic        rg_write,
  input  logic [15:0] rg_addr,
  input  logic [31:0] rg_wdata,
  output logic        rg_ack,
  output logic [31:0] rg_rdata,
  output logic        link_ok,          // in-band 1000 Mb/s full duplex link up

  // CORE DOMAIN
  input  logic        clk_core,
  input  logic        por_core,
  input  logic        rst_core,
  input  logic        clock_good,       // receive clock right, from the ctrl monitor
  output logic [35:0] pb_data,
  output logic        pb_valid,
  input  logic        pb_ready,
  output logic        pb_status_valid,
  output logic        pb_status_good,
  input  logic        pb_status_pop,
  output logic        port_up
);

  // CAPTURE AND MAC
  logic       rx_dv, rx_er;
  logic [7:0] rx_data;

  rgmii_rx u_rgmii (
    .rgmii_rxc, .rgmii_rx_ctl, .rgmii_rxd, .clk_rx, .rx_dv, .rx_er, .rx_data
  );

  logic       mac_valid, mac_first, mac_end, mac_good;
  logic [7:0] mac_data;
  logic       frame_seen, fcs_error;
  logic [3:0] inband;

  eth_rx_mac u_mac (
    .clk_rx, .rst_rx, .rx_dv, .rx_er, .rx_data,
    .out_valid(mac_valid), .out_first(mac_first), .out_data(mac_data),
    .out_end(mac_end), .out_good(mac_good),
    .frame_seen, .fcs_error, .inband, .link_ok
  );

  // CONFIGURATION
  logic [47:0] mac_address;
  logic [31:0] ip_address;
  logic [15:0] udp_port;
  logic        match_mac;

  // FILTER
  logic        pay_start, pay_valid, pay_last, pay_finish;
  logic        pay_good, pay_fcs_error, pay_length_error, filtered;
  logic [15:0] pay_length;
  logic [7:0]  pay_data;

  feed_filter u_filter (
    .clk_rx, .rst_rx, .mac_address, .match_mac, .ip_address, .udp_port,
    .in_valid(mac_valid), .in_first(mac_first), .in_data(mac_data),
    .in_end(mac_end), .in_good(mac_good),
    .pay_start, .pay_length, .pay_valid, .pay_data, .pay_last,
    .pay_finish, .pay_good, .pay_fcs_error, .pay_length_error, .filtered
  );

  // PORT BUFFER
  logic written, overflow, aborted;

  port_buffer u_buffer (
    .clk_rx, .por_rx, .rst_rx,
    .in_start(pay_start), .in_length(pay_length), .in_valid(pay_valid),
    .in_data(pay_data), .in_last(pay_last), .in_finish(pay_finish),
    .in_good(pay_good), .in_fcs_error(pay_fcs_error), .in_length_error(pay_length_error),
    .written, .overflow, .aborted,
    .clk_core, .por_core, .rst_core,
    .pb_data, .pb_valid, .pb_ready, .pb_status_valid, .pb_status_good, .pb_status_pop
  );

  // PORT UP
  logic rx_up, rx_up_core, clock_good_core;

  always_ff @(posedge clk_rx)
    rx_up <= link_ok && !rst_rx;

  sync_bit u_rx_up      (.clk(clk_core), .por(por_core), .d(rx_up),      .q(rx_up_core));
  sync_bit u_clock_good (.clk(clk_core), .por(por_core), .d(clock_good), .q(clock_good_core));

  always_ff @(posedge clk_core)
    if (rst_core) port_up <= 1'b0;
    else          port_up <= rx_up_core && clock_good_core;

  // COUNTERS
  logic [31:0] frames, fcs_errors, filtered_count, overflows, written_count, aborted_count;

  always_ff @(posedge clk_rx)
    if (rst_rx) begin
      frames         <= '0;
      fcs_errors     <= '0;
      filtered_count <= '0;
      overflows      <= '0;
      written_count  <= '0;
    end else begin
      frames         <= frames + 32'(frame_seen);
      fcs_errors     <= fcs_errors + 32'(fcs_error);
      filtered_count <= filtered_count + 32'(filtered);
      overflows      <= overflows + 32'(overflow);
      written_count  <= written_count + 32'(written);
    end

  // An abort happens while rst_rx is held, so ABORTED is kept across it and cleared only by por.
  always_ff @(posedge clk_rx or posedge por_rx)
    if (por_rx) aborted_count <= '0;
    else        aborted_count <= aborted_count + 32'(aborted);

  // REGISTER WINDOW
  logic hit;

  assign hit = rg_valid && !rst_rx && rg_addr[15:8] == BASE[15:8];

  always_ff @(posedge clk_rx or posedge por_rx)
    if (por_rx) begin
      mac_address <= '0;
      ip_address  <= '0;
      udp_port    <= '0;
      match_mac   <= 1'b0;
    end else if (hit && rg_write) begin
      case (rg_addr[7:0])
        8'h00: mac_address[47:32] <= rg_wdata[15:0];
        8'h01: mac_address[31:0]  <= rg_wdata;
        8'h02: ip_address         <= rg_wdata;
        8'h03: udp_port           <= rg_wdata[15:0];
        8'h04: match_mac          <= rg_wdata[0];
        default: ;
      endcase
    end

  always_ff @(posedge clk_rx) begin
    rg_ack   <= 1'b0;
    rg_rdata <= '0;
    if (hit) begin
      rg_ack <= 1'b1;
      case (rg_addr[7:0])
        8'h00:   rg_rdata <= {16'd0, mac_address[47:32]};
        8'h01:   rg_rdata <= mac_address[31:0];
        8'h02:   rg_rdata <= ip_address;
        8'h03:   rg_rdata <= {16'd0, udp_port};
        8'h04:   rg_rdata <= {31'd0, match_mac};
        8'h08:   rg_rdata <= {28'd0, inband};
        8'h10:   rg_rdata <= frames;
        8'h11:   rg_rdata <= fcs_errors;
        8'h12:   rg_rdata <= filtered_count;
        8'h13:   rg_rdata <= overflows;
        8'h14:   rg_rdata <= written_count;
        8'h15:   rg_rdata <= aborted_count;
        default: rg_ack   <= 1'b0;
      endcase
    end
  end

endmodule
