module rip_rx_deframe (
  input  logic        clk,
  input  logic        rst,
  input  logic        clear,

  input  logic        locked,
  input  logic        word_valid,
  input  logic [31:0] word,

  output logic        buffer_write,
  output logic [10:0] buffer_address,
  output logic [31:0] buffer_data,
  output logic [11:0] commit_pointer,
  input  logic [11:0] read_pointer,
  output logic        space_low,

  output logic        packet_ok,
  output logic        crc_error,
  output logic        framing_error,
  output logic        overflow
);

  import rip_pkg::*;
  import rip_crc_pkg::*;

  localparam int BUFFER_WORDS = 2048;
  localparam int PAUSE_ROOM    = 512;

  typedef enum logic [2:0] {
    D_HUNT,
    D_GAP,
    D_SEQ,
    D_PAYLOAD,
    D_CRC
  } deframe_state_t;

  deframe_state_t state;
  logic [31:0]    crc;
  logic [8:0]     length;
  logic [8:0]     remaining;
  logic           dropping;
  logic [11:0]    write_pointer;
  logic [11:0]    used;
  logic           room;
  logic           header_ok;
  logic [3:0]     header_type;
  logic [8:0]     header_length;

  // one cycle stale, which only errs toward less room because a start word
  // never directly follows a payload write
  always_ff @(posedge clk) begin
    used      <= write_pointer - read_pointer;
    space_low <= used > 12'(BUFFER_WORDS - PAUSE_ROOM);
  end

  assign room = 13'(used) + 13'(header_length) + 13'd2 <= 13'(BUFFER_WORDS);

  // header check
  always_comb begin
    header_type   = word[15:12];
    header_length = word[8:0];
    header_ok     = word[11:9] == 3'b000 && header_length <= 9'(RX_MAX_PAYLOAD);
    case (header_type)
      PKT_RECORDS:   header_ok = header_ok && !header_length[0];
      PKT_LIBDATA:   header_ok = header_ok && header_length != '0;
      PKT_KEEPALIVE,
      PKT_RESTART:   header_ok = header_ok && header_length == '0;
      default:       header_ok = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    buffer_write  <= 1'b0;
    packet_ok     <= 1'b0;
    crc_error     <= 1'b0;
    framing_error <= 1'b0;
    overflow      <= 1'b0;

    if (clear) begin
      state          <= D_HUNT;
      write_pointer  <= '0;
      commit_pointer <= '0;
    end else if (rst || !locked) begin
      state         <= D_HUNT;
      write_pointer <= commit_pointer;
    end else if (word_valid) begin
      case (state)
        D_HUNT:
          if (word == RX_IDLE_WORD)
            state <= D_GAP;

        D_GAP:
          if (word[31:16] == LINK_SYNC && header_ok) begin
            state     <= D_SEQ;
            crc       <= crc32_update32(CRC_INIT, word);
            length    <= header_length;
            remaining <= header_length;
            dropping  <= !room;
            if (room) begin
              buffer_write  <= 1'b1;
              write_pointer <= write_pointer + 1'b1;
            end
          end else if (word != RX_IDLE_WORD) begin
            state         <= D_HUNT;
            framing_error <= 1'b1;
          end

        D_SEQ: begin
          crc   <= crc32_update32(crc, word);
          if (length == '0)
            state <= D_CRC;
          else
            state <= D_PAYLOAD;
          if (!dropping) begin
            buffer_write  <= 1'b1;
            write_pointer <= write_pointer + 1'b1;
          end
        end

        D_PAYLOAD: begin
          crc       <= crc32_update32(crc, word);
          remaining <= remaining - 1'b1;
          if (remaining == 9'd1)
            state <= D_CRC;
          if (!dropping) begin
            buffer_write  <= 1'b1;
            write_pointer <= write_pointer + 1'b1;
          end
        end

        D_CRC: begin
          // a bad crc may hide a bad length, so hunt for the next idle
          if (word == ~crc) begin
            state     <= D_GAP;
            packet_ok <= 1'b1;
            if (dropping)
              overflow <= 1'b1;
            else
              commit_pointer <= write_pointer;
          end else begin
            state         <= D_HUNT;
            crc_error     <= 1'b1;
            write_pointer <= commit_pointer;
          end
        end

        default: state <= D_HUNT;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    buffer_address <= write_pointer[10:0];
    buffer_data    <= word;
  end

endmodule
