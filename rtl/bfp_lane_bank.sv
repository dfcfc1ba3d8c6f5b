// Bank unit beside one filter SRAM
module bfp_lane_bank
  import bfp_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // probes from the two ports
  input  logic [1:0] port_load,
  input  logic [1:0][7:0] port_word,
  input  logic [1:0][2:0][5:0] port_bit_position,

  // filter word write
  input  logic write_load,
  input  logic [7:0] write_word,
  input  logic [WORD_BITS-1:0] write_data,

  // three probed bits all set
  output logic test
);

  // address register
  logic address_clk;
  logic [7:0] address;
  logic [2:0][5:0] address_bits;
  logic reading;
  logic writing;

  bfp_clock_gate u_address_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(|port_load || write_load),
    .test_enable(scan_en),
    .gated_clk(address_clk)
  );

  always_ff @(posedge address_clk) begin
    if (write_load) begin
      address <= write_word;
    end else if (port_load[0]) begin
      address <= port_word[0];
    end else begin
      address <= port_word[1];
    end
    address_bits <= port_load[0] ? port_bit_position[0] : port_bit_position[1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      writing <= 1'b0;
    end else begin
      reading <= |port_load;
      writing <= write_load;
    end
  end

  // SRAM, clocked only in the cycles that access it. The macro's clock pin draws its full
  // energy on every edge whatever the chip enable, and a bank is accessed in about one cycle
  // of nine, so an ungated clock spent about 3.0 mW a bank on idle cycles (release 1.1
  // lane sign-off power, macro clock pin). The SRAM has no reset, so its gate stays shut in
  // reset too: opened there, it spent 0.9 mW a lane in the workload's reset cycles.
  logic ram_clk;
  logic accessing;

  assign accessing = reading || writing;

  bfp_clock_gate u_ram_gate (
    .clk(clk),
    .rst_n(1'b1),
    .enable(accessing),
    .test_enable(scan_en),
    .gated_clk(ram_clk)
  );

  logic [WORD_BITS-1:0] read_data;

  bfp_bank_ram u_ram (
    .clk(ram_clk),
    .chip_enable(accessing),
    .write_enable(writing),
    .address(address),
    .write_data(write_data),
    .read_data(read_data)
  );

  // read stage
  logic read_clk;
  logic read_pending;
  logic [2:0][5:0] read_bits;

  bfp_clock_gate u_read_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(reading),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= reading;
    end
  end

  always_ff @(posedge read_clk) begin
    read_bits <= address_bits;
  end

  // read-data register, loaded only in the cycle after a read
  logic data_clk;
  logic [WORD_BITS-1:0] data;
  logic [2:0][5:0] data_bits;

  bfp_clock_gate u_data_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(read_pending),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    data <= read_data;
    data_bits <= read_bits;
  end

  // bit test
  assign test = data[data_bits[0]] & data[data_bits[1]] & data[data_bits[2]];

  // The checks hold from the first reset on: before it the registers keep their power-up
  // values, and the reset reaches this block some cycles after the chip reset.
  logic reset_seen = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(port_load[0] && port_load[1]));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(write_load && |port_load));

endmodule
