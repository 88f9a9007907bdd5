module rip_diag
  import rip_regmap_pkg::*;
#(
  parameter int TAG_BITS = 4
) (
  input  logic                clk,
  input  logic                rst,

  // host
  input  logic                start,
  input  logic                stop,
  input  logic [1:0]          mode,
  input  logic [22:0]         first,
  input  logic [22:0]         last,
  input  logic [31:0]         seed,

  output logic                running,
  output logic [2:0]          state,
  output logic [1:0]          run_mode,
  output logic [3:0]          reason,
  output logic                library_cleared,
  output logic [31:0]         errors,
  output logic [22:0]         fail_address,
  output logic [31:0]         fail_expected,
  output logic [31:0]         fail_read,
  output logic [31:0]         fail_bits,
  output logic [31:0]         crc,
  output logic                event_valid,
  output logic [7:0]          event_code,
  output logic [15:0]         event_argument,
  output logic                done,

  // start rule
  input  logic                stripe_open,
  input  logic                library_busy,
  input  logic                render_idle,
  input  logic                miss_empty,
  input  logic                clock_lost,
  input  logic                sdram_in_reset,
  input  logic                mem_ready,

  output logic                dispatch_hold,
  output logic                library_clear,
  output logic                cache_inval_valid,
  input  logic                cache_inval_ready,

  // dispatcher write port
  input  logic                lib_wr_valid,
  output logic                lib_wr_ready,
  input  logic [22:0]         lib_wr_addr,
  input  logic [31:0]         lib_wr_data,
  output logic                lib_wr_empty,

  // cache line port
  input  logic                cache_req_valid,
  output logic                cache_req_ready,
  input  logic [18:0]         cache_req_line,
  input  logic [TAG_BITS-1:0] cache_req_tag,
  output logic                cache_rsp_valid,
  input  logic                cache_rsp_ready,
  output logic [63:0]         cache_rsp_data,
  output logic [TAG_BITS-1:0] cache_rsp_tag,
  output logic [2:0]          cache_rsp_index,

  // controller ports
  output logic                ctrl_req_valid,
  input  logic                ctrl_req_ready,
  output logic [18:0]         ctrl_req_line,
  output logic [TAG_BITS-1:0] ctrl_req_tag,
  input  logic                ctrl_rsp_valid,
  output logic                ctrl_rsp_ready,
  input  logic [63:0]         ctrl_rsp_data,
  input  logic [TAG_BITS-1:0] ctrl_rsp_tag,
  input  logic [2:0]          ctrl_rsp_index,
  output logic                ctrl_wr_valid,
  input  logic                ctrl_wr_ready,
  output logic [22:0]         ctrl_wr_addr,
  output logic [31:0]         ctrl_wr_data,
  input  logic                ctrl_wr_empty
);

  localparam int          READ_AHEAD   = 8;
  localparam logic [1:0]  CHECK_LAST   = 2'd3;
  localparam logic [31:0] CRC_INIT     = rip_crc_pkg::CRC_INIT;

  typedef enum logic [2:0] {
    S_IDLE,
    S_CHECK,
    S_LOAD,
    S_ELEMENT,
    S_FINISH,
    S_CANCEL,
    S_LOST
  } run_state_t;

  run_state_t  run_state;
  logic        owner, port_open;

  assign port_open = mem_ready && !sdram_in_reset;

  // port registers
  // Each port has a main register that drives the controller and a spare that takes the
  // request offered while the main one waits, so the ready seen by the clients is a register.
  // Both are emptied while the controller is closed, where the controller itself would have
  // dropped the request; the cache issues a dropped line again.
  localparam int READ_BITS = 19 + TAG_BITS;

  logic                 read_valid, read_ready;
  logic [18:0]          read_line;
  logic                 write_valid, write_ready;
  logic [22:0]          write_addr;
  logic [31:0]          write_data;

  logic                 read_main_valid, read_spare_valid, read_push;
  logic [READ_BITS-1:0] read_in, read_main, read_spare;
  logic                 write_main_valid, write_spare_valid, write_push;
  logic [54:0]          write_in, write_main, write_spare;

  assign read_in    = owner ? {read_line, TAG_BITS'(0)} : {cache_req_line, cache_req_tag};
  assign read_push  = port_open && !read_spare_valid && (owner ? read_valid : cache_req_valid);
  assign write_in   = owner ? {write_addr, write_data} : {lib_wr_addr, lib_wr_data};
  assign write_push = port_open && !write_spare_valid && (owner ? write_valid : lib_wr_valid);

  always_ff @(posedge clk) begin
    if (rst || !port_open) begin
      read_main_valid  <= 1'b0;
      read_spare_valid <= 1'b0;
    end else if (!read_main_valid || ctrl_req_ready) begin
      read_main_valid  <= read_spare_valid || read_push;
      read_spare_valid <= 1'b0;
    end else if (read_push) begin
      read_spare_valid <= 1'b1;
    end
    if (!read_main_valid || ctrl_req_ready)
      read_main <= read_spare_valid ? read_spare : read_in;
    if (read_push)
      read_spare <= read_in;
  end

  always_ff @(posedge clk) begin
    if (rst || !port_open) begin
      write_main_valid  <= 1'b0;
      write_spare_valid <= 1'b0;
    end else if (!write_main_valid || ctrl_wr_ready) begin
      write_main_valid  <= write_spare_valid || write_push;
      write_spare_valid <= 1'b0;
    end else if (write_push) begin
      write_spare_valid <= 1'b1;
    end
    if (!write_main_valid || ctrl_wr_ready)
      write_main <= write_spare_valid ? write_spare : write_in;
    if (write_push)
      write_spare <= write_in;
  end

  assign ctrl_req_valid = read_main_valid;
  assign {ctrl_req_line, ctrl_req_tag} = read_main;
  assign ctrl_wr_valid  = write_main_valid;
  assign {ctrl_wr_addr, ctrl_wr_data} = write_main;

  assign cache_req_ready = !owner && port_open && !read_spare_valid;
  assign read_ready      = owner && port_open && !read_spare_valid;
  assign lib_wr_ready    = !owner && port_open && !write_spare_valid;
  assign write_ready     = owner && port_open && !write_spare_valid;
  assign lib_wr_empty    = ctrl_wr_empty && !write_main_valid;

  // A library check takes a beat every other cycle, because its crc takes a word a cycle: the
  // low word in the cycle after the beat arrives and the high word in the next.
  logic compare_valid, crc_low, crc_high, response_take;

  assign crc_low = compare_valid && run_mode == DIAG_LIBRARY;

  assign cache_rsp_valid = ctrl_rsp_valid && !owner;
  assign cache_rsp_data  = ctrl_rsp_data;
  assign cache_rsp_tag   = ctrl_rsp_tag;
  assign cache_rsp_index = ctrl_rsp_index;
  assign ctrl_rsp_ready  = owner ? !crc_low : cache_rsp_ready;
  assign response_take   = owner && ctrl_rsp_valid && !crc_low;

  // start rule inputs, registered because they come from across the die
  logic stripe_open_q, library_busy_q, render_idle_q, miss_empty_q, clock_lost_q, sdram_ready_q;

  always_ff @(posedge clk) begin
    stripe_open_q  <= stripe_open;
    library_busy_q <= library_busy;
    render_idle_q  <= render_idle;
    miss_empty_q   <= miss_empty;
    clock_lost_q   <= clock_lost;
    sdram_ready_q  <= port_open;
  end

  // run parameters, latched at the start
  logic [22:0] range_first, range_last;
  logic [31:0] run_seed;
  logic        destructive;

  assign destructive = run_mode != DIAG_LIBRARY;

  // program: the elements of each mode in order
  logic [6:0]  step;
  logic        last_step;
  logic        kind_read, kind_write, kind_down, kind_read_invert, kind_write_invert;
  logic [22:0] span_first, span_last;
  logic [4:0]  power_bit;
  logic [22:0] power_address;
  logic [31:0] pattern;

  assign power_bit     = step < 7'd24 ? step[4:0] : 5'(step - 7'd24);
  assign power_address = 23'((24'd1 << power_bit) >> 1);
  assign pattern       = (32'd1 << step[5:1]) ^ {32{step[6]}};

  always_comb begin
    kind_read         = 1'b0;
    kind_write        = 1'b0;
    kind_down         = 1'b0;
    kind_read_invert  = 1'b0;
    kind_write_invert = 1'b0;
    span_first        = range_first;
    span_last         = range_last;
    last_step         = 1'b1;
    case (diag_mode_t'(run_mode))
      DIAG_DATA_BUS: begin
        kind_read  = step[0];
        kind_write = !step[0];
        span_last  = range_first;
        last_step  = step == 7'd127;
      end
      DIAG_ADDRESS_BUS: begin
        kind_read  = step >= 7'd24;
        kind_write = step < 7'd24;
        span_first = power_address;
        span_last  = power_address;
        last_step  = step == 7'd47;
      end
      DIAG_MARCH: begin
        kind_read         = step != 7'd0;
        kind_write        = step != 7'd5;
        kind_down         = step == 7'd3 || step == 7'd4;
        kind_read_invert  = step == 7'd2 || step == 7'd4;
        kind_write_invert = step == 7'd1 || step == 7'd3;
        last_step         = step == 7'd5;
      end
      default: begin
        kind_read  = 1'b1;
        span_first = {range_first[15:0], 7'h00};
        span_last  = {range_last[15:0], 7'h7F};
      end
    endcase
  end

  // Every word the unit writes or expects is its element's base, the data bus pattern or the
  // seed, with the word address laid over it outside the data bus test.
  function automatic logic [31:0] data_at(input logic [31:0] base, input logic invert,
                                          input logic with_address, input logic [22:0] address);
    return base ^ {32{invert}} ^ ({address[8:0], address} & {32{with_address}});
  endfunction

  // element state
  logic        element_read, element_write, element_down, element_read_invert, element_write_invert;
  logic [31:0] base;
  logic        with_address;
  logic [18:0] first_line, last_line, end_line;
  logic [3:0]  first_word, last_word;
  logic [18:0] issue_line, return_line, write_line;
  logic        issue_done, write_done;
  logic [3:0]  ahead, ready_lines, outstanding;
  logic        write_started;
  logic [3:0]  write_word;

  assign end_line = element_down ? first_line : last_line;

  function automatic logic [18:0] next_line(input logic [18:0] line, input logic down);
    return line + {{18{down}}, 1'b1};
  endfunction

  // words of the line being written
  logic       write_at_first, write_at_last;
  logic [3:0] write_low, write_high, write_begin, write_end;

  assign write_at_first = write_line == first_line;
  assign write_at_last  = write_line == last_line;
  assign write_low      = write_at_first ? first_word : 4'd0;
  assign write_high     = write_at_last ? last_word : 4'd15;
  assign write_begin    = element_down ? write_high : write_low;
  assign write_end      = element_down ? write_low : write_high;

  // requests
  logic read_free, write_free, read_take, write_take;
  logic issue_read, write_go, write_issue, write_last_word;
  logic line_back, retire_read, retire_write;
  logic drained, element_done, in_element;

  assign read_take  = read_valid && read_ready;
  assign write_take = write_valid && write_ready;
  assign read_free  = !read_valid || read_take;
  assign write_free = !write_valid || write_take;
  assign in_element = run_state == S_ELEMENT;

  assign issue_read  = in_element && element_read && !issue_done && ahead != 4'(READ_AHEAD) && read_free;
  assign write_go    = in_element && element_write && !write_done && (!element_read || ready_lines != '0);
  assign write_issue = write_go && write_started && write_free;
  assign write_last_word = write_word == write_end;

  // responses
  assign line_back    = response_take && ctrl_rsp_index == 3'd7;
  assign retire_read  = in_element && line_back && !element_write;
  assign retire_write = write_issue && write_last_word && element_read;

  assign drained = !write_valid && !write_main_valid && ctrl_wr_empty;

  // compare stage
  // The expected words are formed as a beat arrives, so the compare and the counts that follow
  // take a cycle of their own.
  logic [63:0] compare_data, compare_expected;
  logic [22:0] compare_address;
  logic        compare_inside_low, compare_inside_high;

  assign element_done = (!element_read || (issue_done && ahead == '0 && outstanding == '0))
                     && (!element_write || write_done)
                     && !read_valid && !compare_valid && !crc_high && drained;

  logic [3:0]  arrive_low;
  logic [22:0] arrive_address;
  logic        arrive_first, arrive_last;

  assign arrive_low     = {ctrl_rsp_index, 1'b0};
  assign arrive_address = {return_line, arrive_low};
  assign arrive_first   = return_line == first_line;
  assign arrive_last    = return_line == last_line;

  // The beat index comes late from the response FIFO memory across the die, so the bounds
  // test is formed for all eight beats beforehand and the index only selects.
  logic [7:0] inside_low, inside_high;

  always_comb begin
    for (int beat = 0; beat < 8; beat++) begin
      inside_low[beat]  = (!arrive_first || {3'(beat), 1'b0} >= first_word)
                       && (!arrive_last || {3'(beat), 1'b0} <= last_word);
      inside_high[beat] = (!arrive_first || {3'(beat), 1'b1} >= first_word)
                       && (!arrive_last || {3'(beat), 1'b1} <= last_word);
    end
  end

  always_ff @(posedge clk) begin
    compare_valid <= !rst && in_element && !stop && !clock_lost && response_take;
    crc_high      <= !rst && crc_low;
    if (response_take)
      compare_data <= ctrl_rsp_data;
    compare_address     <= arrive_address;
    compare_expected    <= {data_at(base, element_read_invert, with_address, arrive_address | 23'd1),
                            data_at(base, element_read_invert, with_address, arrive_address)};
    compare_inside_low  <= inside_low[ctrl_rsp_index];
    compare_inside_high <= inside_high[ctrl_rsp_index];
  end

  logic [31:0] difference_low, difference_high;
  logic        error_low, error_high, checking;

  assign checking        = run_mode != DIAG_LIBRARY;
  assign difference_low  = compare_expected[31:0] ^ compare_data[31:0];
  assign difference_high = compare_expected[63:32] ^ compare_data[63:32];
  assign error_low       = checking && compare_inside_low && difference_low != '0;
  assign error_high      = checking && compare_inside_high && difference_high != '0;

  // results
  logic        start_taken, failed;
  logic [31:0] crc_state;
  logic [32:0] error_sum;

  assign start_taken = run_state == S_IDLE && start && !stop;
  assign error_sum   = {1'b0, errors} + 33'(error_low) + 33'(error_high);
  assign crc         = crc_state ^ 32'hFFFF_FFFF;

  always_ff @(posedge clk) begin
    if (rst || start_taken) begin
      errors        <= '0;
      fail_address  <= '0;
      fail_expected <= '0;
      fail_read     <= '0;
      fail_bits     <= '0;
      failed        <= 1'b0;
      crc_state     <= CRC_INIT;
    end else begin
      if (compare_valid && checking) begin
        errors <= error_sum[32] ? '1 : error_sum[31:0];
        if (!failed && (error_low || error_high)) begin
          failed        <= 1'b1;
          fail_address  <= compare_address | 23'(!error_low);
          fail_expected <= error_low ? compare_expected[31:0] : compare_expected[63:32];
          fail_read     <= error_low ? compare_data[31:0] : compare_data[63:32];
        end
        fail_bits <= fail_bits | (error_low ? difference_low : '0) | (error_high ? difference_high : '0);
      end
      if (crc_low || crc_high)
        crc_state <= rip_crc_pkg::crc32_update32(crc_state, crc_high ? compare_data[63:32] : compare_data[31:0]);
    end
  end

  // element pointers and request registers
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid    <= 1'b0;
      write_valid   <= 1'b0;
      write_started <= 1'b0;
      issue_done    <= 1'b0;
      write_done    <= 1'b0;
      ahead         <= '0;
      ready_lines   <= '0;
      outstanding   <= '0;
    end else if (run_state == S_LOAD) begin
      element_read         <= kind_read;
      element_write        <= kind_write;
      element_down         <= kind_down;
      element_read_invert  <= kind_read_invert;
      element_write_invert <= kind_write_invert;
      base                 <= run_mode == DIAG_DATA_BUS ? pattern : run_seed;
      with_address         <= run_mode != DIAG_DATA_BUS;
      first_line           <= span_first[22:4];
      last_line            <= span_last[22:4];
      first_word           <= span_first[3:0];
      last_word            <= span_last[3:0];
      issue_line           <= kind_down ? span_last[22:4] : span_first[22:4];
      return_line          <= kind_down ? span_last[22:4] : span_first[22:4];
      write_line           <= kind_down ? span_last[22:4] : span_first[22:4];
      issue_done           <= 1'b0;
      write_done           <= 1'b0;
      write_started        <= 1'b0;
      ahead                <= '0;
      ready_lines          <= '0;
    end else begin
      // reads
      if (issue_read) begin
        read_valid <= 1'b1;
        read_line  <= issue_line;
        issue_line <= next_line(issue_line, element_down);
        if (issue_line == end_line)
          issue_done <= 1'b1;
      end else if (read_take) begin
        read_valid <= 1'b0;
      end

      if (line_back)
        return_line <= next_line(return_line, element_down);

      // writes, each line after its read has returned
      if (write_go && !write_started) begin
        write_started <= 1'b1;
        write_word    <= write_begin;
      end else if (write_issue) begin
        write_valid <= 1'b1;
        write_addr  <= {write_line, write_word};
        write_data  <= data_at(base, element_write_invert, with_address, {write_line, write_word});
        if (write_last_word) begin
          write_started <= 1'b0;
          write_line    <= next_line(write_line, element_down);
          if (write_line == end_line)
            write_done <= 1'b1;
        end else begin
          write_word <= element_down ? write_word - 1'b1 : write_word + 1'b1;
        end
      end else if (write_take) begin
        write_valid <= 1'b0;
      end

      ahead       <= ahead + 4'(issue_read) - 4'(retire_read || retire_write);
      ready_lines <= ready_lines + 4'(in_element && line_back && element_write) - 4'(retire_write);
      outstanding <= outstanding + 4'(read_take) - 4'(line_back);

      // a cancel drops requests not yet handed to a skid, a lost SDRAM drops everything
      if (run_state == S_CANCEL) begin
        read_valid  <= 1'b0;
        write_valid <= 1'b0;
      end
      if (run_state == S_LOST || (running && !port_open)) begin
        read_valid  <= 1'b0;
        write_valid <= 1'b0;
        outstanding <= '0;
      end
    end
  end

  // run control
  logic [1:0]   check_count;
  logic         stop_seen, closed_seen;
  diag_reason_t refuse, cancel_reason;
  logic         end_now;
  diag_state_t  end_state;
  diag_reason_t end_reason;

  always_comb begin
    if (!sdram_ready_q)
      refuse = REASON_SDRAM_NOT_READY;
    else if (clock_lost_q)
      refuse = REASON_CLOCK_LOSS_SET;
    else if (stripe_open_q)
      refuse = REASON_STRIPE;
    else if (library_busy_q)
      refuse = REASON_LIBRARY_LOAD;
    else if (!render_idle_q)
      refuse = REASON_RENDER_BUSY;
    else if (!miss_empty_q)
      refuse = REASON_MISS_BUSY;
    else if ((run_mode == DIAG_MARCH && range_last < range_first)
             || (run_mode == DIAG_LIBRARY && range_last[15:0] < range_first[15:0]))
      refuse = REASON_RANGE;
    else
      refuse = REASON_NONE;
  end

  always_comb begin
    end_now    = 1'b0;
    end_state  = DIAG_CANCELLED;
    end_reason = REASON_NONE;
    case (run_state)
      S_CHECK:
        if (check_count == CHECK_LAST && (refuse != REASON_NONE || stop_seen || stop)) begin
          end_now    = 1'b1;
          end_state  = refuse != REASON_NONE ? DIAG_REFUSED : DIAG_CANCELLED;
          end_reason = refuse != REASON_NONE ? refuse : REASON_HOST_STOP;
        end
      S_FINISH:
        if (port_open && !stop && !clock_lost && !cache_inval_valid) begin
          end_now   = 1'b1;
          end_state = failed ? DIAG_FAILED : DIAG_PASSED;
        end
      S_CANCEL:
        if (port_open && outstanding == '0 && drained && !compare_valid && !crc_high && !cache_inval_valid) begin
          end_now    = 1'b1;
          end_reason = cancel_reason;
        end
      S_LOST:
        if ((closed_seen || !mem_ready) && !cache_inval_valid) begin
          end_now    = 1'b1;
          end_reason = REASON_SDRAM_RESET;
        end
      default: ;
    endcase
  end

  assign running       = run_state != S_IDLE;
  assign dispatch_hold = running;

  always_ff @(posedge clk) begin
    library_clear <= 1'b0;
    event_valid   <= 1'b0;
    done          <= 1'b0;

    if (rst) begin
      run_state         <= S_IDLE;
      owner             <= 1'b0;
      state             <= DIAG_IDLE;
      run_mode          <= '0;
      reason            <= '0;
      library_cleared   <= 1'b0;
      cache_inval_valid <= 1'b0;
      stop_seen         <= 1'b0;
      closed_seen       <= 1'b0;
      check_count       <= '0;
      step              <= '0;
      cancel_reason     <= REASON_NONE;
      range_first       <= '0;
      range_last        <= '0;
      run_seed          <= '0;
      event_code        <= '0;
      event_argument    <= '0;
    end else begin
      if (cache_inval_valid && cache_inval_ready)
        cache_inval_valid <= 1'b0;

      // the controller may be ready again before the invalidation completes
      if (run_state != S_LOST)
        closed_seen <= 1'b0;
      else if (!mem_ready)
        closed_seen <= 1'b1;

      case (run_state)
        S_IDLE:
          if (start_taken) begin
            run_state       <= S_CHECK;
            check_count     <= '0;
            stop_seen       <= 1'b0;
            run_mode        <= mode;
            range_first     <= first;
            range_last      <= last;
            run_seed        <= seed;
            state           <= DIAG_RUNNING;
            reason          <= REASON_NONE;
            library_cleared <= 1'b0;
            event_valid     <= 1'b1;
            event_code      <= EV_DIAG_START;
            event_argument  <= {14'd0, mode};
          end

        // the dispatcher is held from the first cycle here, and the rule is taken from
        // registered copies once whatever it had already passed on has settled
        S_CHECK: begin
          check_count <= check_count + 1'b1;
          if (stop)
            stop_seen <= 1'b1;
          if (check_count == CHECK_LAST && !end_now) begin
            run_state <= S_LOAD;
            owner     <= 1'b1;
            step      <= '0;
            if (destructive) begin
              library_clear     <= 1'b1;
              library_cleared   <= 1'b1;
              cache_inval_valid <= 1'b1;
            end
          end
        end

        S_LOAD:
          run_state <= S_ELEMENT;

        S_ELEMENT:
          if (element_done) begin
            if (last_step) begin
              run_state <= S_FINISH;
            end else begin
              step      <= step + 1'b1;
              run_state <= S_LOAD;
            end
          end

        default: ;
      endcase

      // cancels, a lost SDRAM first
      if (run_state inside {S_LOAD, S_ELEMENT, S_FINISH, S_CANCEL}) begin
        if (!port_open) begin
          run_state <= S_LOST;
        end else if (run_state != S_CANCEL && (stop || clock_lost)) begin
          run_state     <= S_CANCEL;
          cancel_reason <= stop ? REASON_HOST_STOP : REASON_CLOCK_LOSS;
        end
      end

      if (end_now) begin
        run_state      <= S_IDLE;
        owner          <= 1'b0;
        state          <= end_state;
        reason         <= end_reason;
        done           <= 1'b1;
        event_valid    <= 1'b1;
        event_code     <= EV_DIAG_END;
        event_argument <= {3'd0, library_cleared, end_reason, 2'd0, run_mode, 1'b0, end_state};
      end
    end
  end

endmodule
