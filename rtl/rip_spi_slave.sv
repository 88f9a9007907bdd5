module rip_spi_slave (
  input  logic        clk,
  input  logic        rst,

  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  output logic        reg_write,
  output logic        reg_read,
  output logic [15:0] reg_address,
  output logic [31:0] reg_write_data,
  input  logic [31:0] reg_read_data
);

  localparam logic [7:0] CMD_WRITE = 8'h02;
  localparam logic [7:0] CMD_READ  = 8'h03;

  // pins sampled in the core clock
  logic [2:0] sck_sync;
  logic [1:0] cs_sync;
  logic [1:0] mosi_sync;
  logic       rising, falling, selected;

  always_ff @(posedge clk) begin
    sck_sync  <= {sck_sync[1:0], spi_sck};
    cs_sync   <= {cs_sync[0], spi_cs_n};
    mosi_sync <= {mosi_sync[0], spi_mosi};
  end

  assign rising   = sck_sync[2:1] == 2'b01;
  assign falling  = sck_sync[2:1] == 2'b10;
  assign selected = !cs_sync[1];

  // transaction
  logic [6:0]  bit_count;
  logic [30:0] shift_in;
  logic [31:0] shift_out;
  logic        is_read, is_write, ignore;
  logic [2:0]  load_delay;
  logic        armed;

  // a transaction already under way when reset ends is ignored
  // CS_N must be seen high in a sample taken at or after the last reset edge.
  // The synchronizer output in the first cycle after reset still holds a
  // sample from inside the reset, so arming waits one cycle more.
  logic reset_last;

  always_ff @(posedge clk) begin
    reset_last <= rst;
    if (rst || reset_last)
      armed <= 1'b0;
    else if (!selected)
      armed <= 1'b1;
  end

  always_ff @(posedge clk) begin
    reg_write <= 1'b0;
    reg_read  <= 1'b0;

    if (rst || !selected || !armed) begin
      bit_count  <= '0;
      is_read    <= 1'b0;
      is_write   <= 1'b0;
      ignore     <= 1'b0;
      load_delay <= '0;
      spi_miso   <= 1'b0;
    end else begin
      load_delay <= {load_delay[1:0], 1'b0};

      if (rising && !ignore && bit_count != '1) begin
        shift_in  <= {shift_in[29:0], mosi_sync[1]};
        bit_count <= bit_count + 1'b1;

        if (bit_count == 7'd7) begin
          is_write <= {shift_in[6:0], mosi_sync[1]} == CMD_WRITE;
          is_read  <= {shift_in[6:0], mosi_sync[1]} == CMD_READ;
          ignore   <= {shift_in[6:0], mosi_sync[1]} != CMD_WRITE &&
                      {shift_in[6:0], mosi_sync[1]} != CMD_READ;
        end

        if (bit_count == 7'd23) begin
          reg_address <= {shift_in[14:1], 2'b00};
          if (is_read) begin
            reg_read   <= 1'b1;
            load_delay <= 3'b001;
          end
        end

        if (bit_count == 7'd55 && is_write) begin
          reg_write_data <= {shift_in[30:0], mosi_sync[1]};
          reg_write      <= 1'b1;
          ignore         <= 1'b1;
        end
      end

      if (load_delay[2])
        shift_out <= reg_read_data;

      // first data bit goes out on the falling edge after the dummy byte
      if (falling && is_read && bit_count >= 7'd32 && bit_count != '1) begin
        spi_miso  <= shift_out[31];
        shift_out <= {shift_out[30:0], 1'b0};
      end
    end
  end

endmodule
