// SPI host model

`timescale 1ns/1ps

module spi_host (
  output logic spi_sck,
  output logic spi_cs_n,
  output logic spi_mosi,
  input  logic spi_miso
);

  import bench_pkg::*;

  localparam realtime HALF_PERIOD = 20.0;
  localparam realtime LAUNCH_DELAY = 5.0;
  localparam int EDGES = 56;

  bit [7:0] last_status = '0;
  int transfers = 0;

  // Raise chip select after the reset has fallen, for the same reason as
  // rst_n in the bench: the SPI_SCK domain's reset follows chip select.
  initial begin
    spi_sck = 1'b0;
    spi_cs_n = 1'b0;
    spi_mosi = 1'b0;
    #(2.0);
    spi_cs_n = 1'b1;
  end

  // Run one mode 0 transfer, cut short or run on after stop_after edges
  task automatic transfer(input bit read, input bit [14:0] address, input bit [31:0] write_data,
                          output bit [31:0] read_data, output bit [7:0] status,
                          input int stop_after = EDGES);
    bit [55:0] sent = {read, address, 8'h00, write_data};
    logic [55:0] seen = '0;

    // Select and present the first bit
    spi_cs_n = 1'b0;
    spi_mosi = sent[55];
    #(2 * HALF_PERIOD);

    // Shift, sampling MISO before the chip reacts to the edge
    for (int edge_index = 0; edge_index < stop_after; edge_index++) begin
      spi_sck = 1'b1;
      if (edge_index < EDGES) seen[55 - edge_index] = spi_miso;
      #(LAUNCH_DELAY);
      if (edge_index < EDGES - 1) spi_mosi = sent[54 - edge_index];
      #(HALF_PERIOD - LAUNCH_DELAY);
      spi_sck = 1'b0;
      #(HALF_PERIOD);
    end

    // Deselect for at least one SPI_SCK period
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(3 * HALF_PERIOD);

    transfers++;
    status = seen[39:32];
    read_data = seen[31:0];
    if (stop_after < EDGES) return;
    last_status = status;
    if ($isunknown(seen[39:0]))
      fail($sformatf("SPI: unknown bits on spi_miso (%h) at address %04h", seen[39:0], address));
    if (seen[55:40] !== '0)
      fail($sformatf("SPI: spi_miso %04h during the command, expected 0", seen[55:40]));
    if (status[7:3] != 5'b10100)
      fail($sformatf("SPI: status byte %02h, expected 1010_0xxx", status));
  endtask

endmodule
