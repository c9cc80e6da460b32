// Wavefront decoder core model for one core port.
`timescale 1ns/1ps
module rde_tb_core
  import rde_tb_pkg::*;
(
  input  logic         clk,
  input  logic         in_reset,
  input  logic [2:0]   index,
  input  logic [31:0]  seed,
  input  logic [7:0]   gap_percent,
  input  logic [1:0]   ret_mode,          // 0 ready, 1 random stalls, 2 ready only when no write waits
  input  logic         quiet,
  input  logic [4:0]   inject,
  input  logic [7:0]   inject_sequence,
  input  logic         hold_idle_read,
  input  logic         hold_return,       // ret_ready low while set
  input  logic         hold_write,        // no new write offered while set
  input  logic         hold_read,         // no read of the row's plan offered while set
  input  logic         context_only,      // a dependent row taken while set reads no border
  input  logic         direct_valid,      // offer direct_header as an extra read at the next edge
  input  logic [31:0]  direct_header,
  input  logic [8:0]   read_limit,        // no border read of this column or above offered
  input  logic         write_stop_on,
  input  logic [31:0]  write_stop,        // this write is not offered while write_stop_on is set
  input  logic         measure,
  output logic [31:0]  injected,
  output logic [31:0]  read_interval_sum,
  output logic [31:0]  read_interval_count,
  output logic [31:0]  write_interval_sum,
  output logic [31:0]  write_interval_count,
  output logic [31:0]  borders_read,
  output logic [31:0]  borders_written,
  output logic [7:0]   inflight_max,
  output logic [7:0]   latency_max,
  output logic         busy,

  output logic         wr_valid,
  input  logic         wr_ready,
  output logic [31:0]  wr_header,
  output logic [255:0] wr_data,
  output logic         rd_valid,
  input  logic         rd_ready,
  output logic [31:0]  rd_addr,
  input  logic         ret_valid,
  output logic         ret_ready,
  input  logic [255:0] ret_data,
  input  logic         start_valid,
  output logic         start_ready,
  input  logic [63:0]  start_token,
  output logic         done_valid,
  input  logic         done_ready,
  output logic [63:0]  done_token
);

  typedef struct packed {
    logic [31:0] accept_cycle;
    logic        probe;
    logic        zero;
    logic        legal;
    logic [31:0] header;
  } pending_read_t;

  // Reads in flight, oldest first
  pending_read_t pending[64];
  int            pending_head;
  int            pending_count;

  // ACTIVE ROW
  logic        active;
  int          row;
  int          width;
  logic        reading;
  logic        border_reads;
  logic        depends;
  logic        first;
  logic        slow;
  logic        late_context;
  logic        probe;
  logic        paired;
  logic        single;
  logic        reversed;
  int          context_reads;
  logic [63:0] token;
  logic [4:0]  row_inject;
  logic [7:0]  served_sequence;

  // READ AND WRITE PLANS
  int          read_position;
  int          read_total;
  int          read_inject_count;
  int          write_position;
  int          write_total;
  int          write_inject_count;
  int          context_column;
  int          read_gap;
  int          write_gap;
  logic        read_is_injected;
  logic        read_is_direct;
  logic        write_is_injected;
  logic        done_twice_pending;
  logic        done_is_duplicate;
  logic        write_is_idle;
  logic        seeded;
  logic [63:0] last_done_token;
  logic        idle_read_pending;

  int          returned[256];
  int          cycle;
  logic [31:0] random_state;
  logic        ret_ready_reg;

  int          last_read_cycle;
  logic        last_read_valid;
  int          last_write_cycle;
  logic        last_write_valid;

  assign start_ready = 1'b1;
  assign ret_ready = ret_ready_reg & !hold_return & ((ret_mode == 2'd2) ? (!wr_valid || wr_ready) : 1'b1);

  function automatic logic [31:0] read_header(input int position);
    int border;
    int step;
    if (position < read_inject_count)
      return injected_read_header();
    position -= read_inject_count;
    if (position < context_reads)
      return header(KIND_CONTEXT, row_above(row), 0, position);
    border = position - context_reads;
    if (paired && 2 * (border / (2 * BORDER_WORDS)) + 1 < width) begin
      step = border % (2 * BORDER_WORDS);
      return header(KIND_BORDER, row_above(row), column_at(2 * (border / (2 * BORDER_WORDS)) + step % 2),
                    border_word(step / 2));
    end
    return header(KIND_BORDER, row_above(row), column_at(border / BORDER_WORDS), border_word(border % BORDER_WORDS));
  endfunction

  // PAIRED ORDER
  // Columns go in groups of four as 0, 2, 1, 3, so that neighbours in the order lie in different banks. Reads
  // take each pair of the order word by word in turn. Odd rows start their groups at column 2, so that rows of
  // either parity share one bank of their pairs and not the other. Columns outside a whole group keep their
  // own order. A reversed row takes its columns from the last down.
  function automatic int column_at(input int index);
    int offset;
    int base;
    if (reversed)
      return width - 1 - index;
    offset = 2 * (row % 2);
    if (!paired || index < offset)
      return index;
    base = index - (index - offset) % 4;
    if (base + 3 >= width)
      return index;
    case ((index - offset) % 4)
      0: return base;
      1: return base + 2;
      2: return base + 1;
      default: return base + 3;
    endcase
  endfunction

  function automatic logic [31:0] injected_read_header();
    case (row_inject)
      INJ_READ_WRONG_ROW: return header(KIND_BORDER, row_above(row_above(row)), 0, 0);
      INJ_READ_KIND: return header(2'd2, row_above(row), 0, 0);
      INJ_READ_KIND3: return header(2'd3, row_above(row), 0, 0);
      INJ_READ_OWN_ROW: return header(KIND_BORDER, row, 0, 0);
      INJ_READ_ROW_BELOW: return header(KIND_BORDER, row_after(row, 1), 0, 0);
      INJ_READ_COLUMN: return header(KIND_BORDER, row_above(row), width, 0);
      INJ_READ_WORD: return header(KIND_BORDER, row_above(row), 0, 19);
      INJ_CONTEXT_READ_WORD: return header(KIND_CONTEXT, row_above(row), 0, 8);
      INJ_READ_FIRST_ROW: return header(KIND_BORDER, row_above(row), 0, 0);
      default: return header(KIND_CONTEXT, row_above(row), 0, 0);
    endcase
  endfunction

  function automatic logic beyond_limit(input logic [31:0] request);
    return request[1:0] == KIND_BORDER && {1'b0, request[21:14]} >= read_limit;
  endfunction

  // Border position of a write, or -1 for a context or injected word.
  function automatic int write_border(input int position);
    int before_context;
    before_context = (context_column + 1) * BORDER_WORDS;
    if (position < before_context)
      return position;
    if (position < before_context + CONTEXT_WORDS)
      return -1;
    if (position < width * BORDER_WORDS + CONTEXT_WORDS)
      return position - CONTEXT_WORDS;
    return -1;
  endfunction

  function automatic logic [31:0] write_header(input int position);
    int border;
    int before_context;
    before_context = (context_column + 1) * BORDER_WORDS;
    border = write_border(position);
    if (border >= 0)
      return header(KIND_BORDER, row, column_at(border / BORDER_WORDS), border_word(border % BORDER_WORDS));
    if (position < width * BORDER_WORDS + CONTEXT_WORDS)
      return header(KIND_CONTEXT, row, 0, position - before_context);
    case (row_inject)
      INJ_WRITE_WRONG_ROW: return header(KIND_BORDER, row_after(row, 1), 0, 0);
      INJ_WRITE_KIND: return header(2'd3, row, 0, 0);
      INJ_WRITE_COLUMN: return header(KIND_BORDER, row, width, 0);
      INJ_WRITE_WORD: return header(KIND_BORDER, row, 0, 19);
      default: return header(KIND_CONTEXT, row, 0, 8);
    endcase
  endfunction

  function automatic logic is_read_inject(input logic [4:0] code, input logic row_depends, input logic row_first);
    case (code)
      INJ_READ_WRONG_ROW, INJ_READ_KIND, INJ_READ_COLUMN, INJ_READ_WORD, INJ_CONTEXT_READ_WORD, INJ_READ_KIND3,
      INJ_READ_OWN_ROW, INJ_READ_ROW_BELOW:
        return row_depends && !row_first;
      INJ_CONTEXT_READ_INDEPENDENT: return !row_depends && !row_first;
      INJ_READ_FIRST_ROW: return row_first;
      default: return 1'b0;
    endcase
  endfunction

  function automatic logic is_write_inject(input logic [4:0] code);
    return code == INJ_WRITE_WRONG_ROW || code == INJ_WRITE_KIND || code == INJ_WRITE_COLUMN ||
           code == INJ_WRITE_WORD || code == INJ_CONTEXT_WRITE_WORD;
  endfunction

  function automatic int draw_gap(input logic row_slow);
    if (row_slow)
      return 6;
    if (gap_percent != 0 && (random_state % 100) < gap_percent)
      return 1 + int'(random_state[9:8]);
    return 0;
  endfunction

  function automatic logic reads_finished();
    return read_position >= read_total && pending_count == 0;
  endfunction

  always @(posedge clk) begin
    pending_read_t entry;
    logic [255:0] expected;
    int column;
    int border;
    int latency;

    if (!seeded) begin
      random_state = seed ^ 32'h9E37_79B1;
      seeded = 1'b1;
    end
    random_state = next_random(random_state);

    if (in_reset) begin
      pending_count = 0;
      active = 1'b0;
      done_valid <= 1'b0;
      wr_valid <= 1'b0;
      done_twice_pending = 1'b0;
      done_is_duplicate = 1'b0;
      write_is_injected = 1'b0;
      read_is_injected = 1'b0;
      read_is_direct = 1'b0;
      read_position = 0;
      read_total = 0;
      write_position = 0;
      write_total = 0;
      // An idle read may wait at the port through the reset, so that it meets the first ready cycle.
      if (hold_idle_read && inject == INJ_READ_IDLE && inject_sequence != served_sequence) begin
        rd_valid <= 1'b1;
        rd_addr <= header(KIND_BORDER, 5, 0, 0);
        idle_read_pending = 1'b1;
        served_sequence = inject_sequence;
      end else if (!(hold_idle_read && idle_read_pending)) begin
        rd_valid <= 1'b0;
        idle_read_pending = 1'b0;
      end
    end else begin
      cycle++;

      // START
      if (start_valid && start_ready) begin
        if (active)
          fail($sformatf("core %0d: start token for row %0d while row %0d is active", index, start_token[11:0], row));
        active = 1'b1;
        token = start_token;
        row = int'(start_token[11:0]);
        depends = start_token[12];
        first = start_token[13];
        width = int'(start_token[PAY_WIDTH +: 8]);
        slow = start_token[PAY_SLOW];
        late_context = start_token[PAY_LATE_CONTEXT];
        probe = start_token[PAY_PROBE];
        paired = start_token[PAY_PAIRED];
        single = start_token[PAY_SINGLE];
        reversed = start_token[PAY_REVERSED];
        reading = (depends || start_token[PAY_BORDER_READS]) && !first;
        border_reads = reading && !(context_only && depends);
        context_reads = depends ? CONTEXT_WORDS : 0;
        context_column = late_context ? width - 1 : ((width > 1) ? 1 : 0);
        if (start_token[PAY_CONTEXT_FIRST])
          context_column = -1;
        row_inject = INJ_NONE;
        if (inject != INJ_NONE && inject_sequence != served_sequence &&
            (is_read_inject(inject, depends, first) || is_write_inject(inject) || inject == INJ_DONE_TWICE)) begin
          row_inject = inject;
          served_sequence = inject_sequence;
        end
        read_inject_count = is_read_inject(row_inject, depends, first) ? 1 : 0;
        write_inject_count = is_write_inject(row_inject) ? 1 : 0;
        read_position = 0;
        read_total = read_inject_count + (reading ? context_reads : 0) + (border_reads ? width * BORDER_WORDS : 0);
        write_position = 0;
        write_total = width * BORDER_WORDS + CONTEXT_WORDS + write_inject_count;
        for (int c = 0; c < 256; c++)
          returned[c] = 0;
        last_read_valid = 1'b0;
        last_write_valid = 1'b0;
        read_gap = 0;
        write_gap = 0;
      end

      // READ ACCEPTED
      if (rd_valid && rd_ready) begin
        entry.header = rd_addr;
        entry.accept_cycle = 32'(cycle);
        entry.probe = 1'b0;
        entry.legal = 1'b0;
        entry.zero = 1'b1;
        if (read_is_direct) begin
          entry.zero = 1'b0;
        end else if (idle_read_pending) begin
          idle_read_pending = 1'b0;
          injected <= injected + 1;
        end else if (read_is_injected) begin
          injected <= injected + 1;
        end else begin
          entry.legal = 1'b1;
          entry.zero = 1'b0;
          entry.probe = probe && rd_addr[1:0] == KIND_BORDER;
          read_position++;
        end
        if (read_is_injected)
          read_position++;
        if (pending_count == 64)
          fail($sformatf("core %0d: more than 64 reads in flight", index));
        pending[(pending_head + pending_count) % 64] = entry;
        pending_count++;
        read_gap = draw_gap(slow);
      end

      // READ RETURNED
      if (ret_valid && ret_ready) begin
        if ($isunknown(ret_data))
          fail($sformatf("core %0d: ret_data has X or Z", index));
        if (pending_count == 0)
          fail($sformatf("core %0d: read data returned with no read outstanding", index));
        entry = pending[pending_head];
        pending_head = (pending_head + 1) % 64;
        pending_count--;
        expected = entry.zero ? 256'd0 : header_data(entry.header);
        if (ret_data !== expected)
          fail($sformatf("core %0d row %0d: read kind %0d row %0d column %0d word %0d returned %h, expected %h",
                         index, row, entry.header[1:0], entry.header[13:2], entry.header[21:14], entry.header[26:22],
                         ret_data[63:0], expected[63:0]));
        if (entry.probe) begin
          latency = cycle - int'(entry.accept_cycle);
          if (latency > int'(latency_max))
            latency_max <= 8'(latency);
          if (latency > LATENCY_LIMIT)
            fail($sformatf("core %0d: border read word %0d returned after %0d cycles on a quiet engine",
                           index, entry.header[26:22], latency));
        end
        if (entry.legal && entry.header[1:0] == KIND_BORDER) begin
          column = int'(entry.header[21:14]);
          returned[column]++;
          if (returned[column] == BORDER_WORDS && measure) begin
            borders_read <= borders_read + 1;
            if (last_read_valid) begin
              read_interval_sum <= read_interval_sum + 32'(cycle - last_read_cycle);
              read_interval_count <= read_interval_count + 1;
            end
            last_read_cycle = cycle;
            last_read_valid = 1'b1;
          end
        end
      end

      // Reads in flight after this edge
      if (pending_count > int'(inflight_max))
        inflight_max <= 8'(pending_count);

      // RULE 2 ON THE WRITE LINK
      if (wr_valid && active && border_reads && wr_header[1:0] == KIND_BORDER && int'(wr_header[13:2]) == row &&
          int'(wr_header[21:14]) < width && returned[wr_header[21:14]] != BORDER_WORDS)
        fail($sformatf("core %0d row %0d: write of column %0d sent before its reads returned", index, row,
                       wr_header[21:14]));

      // WRITE ACCEPTED
      if (wr_valid && wr_ready) begin
        if (write_is_injected) begin
          injected <= injected + 1;
          if (!write_is_idle)
            write_position++;
        end else begin
          border = write_border(write_position);
          if (border >= 0 && border % BORDER_WORDS == BORDER_WORDS - 1 && measure) begin
            borders_written <= borders_written + 1;
            if (last_write_valid) begin
              write_interval_sum <= write_interval_sum + 32'(cycle - last_write_cycle);
              write_interval_count <= write_interval_count + 1;
            end
            last_write_cycle = cycle;
            last_write_valid = 1'b1;
          end
          write_position++;
        end
        write_gap = draw_gap(slow);
      end

      // DONE ACCEPTED
      if (done_valid && done_ready) begin
        if (done_is_duplicate) begin
          injected <= injected + 1;
        end else begin
          active = 1'b0;
          last_done_token = done_token;
          if (row_inject == INJ_DONE_TWICE)
            done_twice_pending = 1'b1;
        end
      end

      // NEXT READ
      // A direct read is checked against the data of its header but not counted in the row's plan.
      if (!rd_valid || rd_ready) begin
        rd_valid <= 1'b0;
        read_is_injected = 1'b0;
        read_is_direct = 1'b0;
        if (direct_valid) begin
          rd_valid <= 1'b1;
          rd_addr <= direct_header;
          read_is_direct = 1'b1;
        end else if (read_gap > 0) begin
          read_gap--;
        end else if (active && read_position < read_total && !hold_read) begin
          if ((!probe || read_position < read_inject_count + context_reads || (quiet && pending_count == 0)) &&
              !(single && pending_count != 0) && !beyond_limit(read_header(read_position))) begin
            rd_valid <= 1'b1;
            rd_addr <= read_header(read_position);
            read_is_injected = read_position < read_inject_count;
          end
        end else if (!active && inject == INJ_READ_IDLE && inject_sequence != served_sequence) begin
          served_sequence = inject_sequence;
          rd_valid <= 1'b1;
          rd_addr <= header(KIND_BORDER, 5, 0, 0);
          idle_read_pending = 1'b1;
        end
      end

      // NEXT WRITE
      if (!wr_valid || wr_ready) begin
        wr_valid <= 1'b0;
        write_is_injected = 1'b0;
        write_is_idle = 1'b0;
        if (write_gap > 0) begin
          write_gap--;
        end else if (active && write_position < write_total && !hold_write &&
                     !(write_stop_on && write_header(write_position) == write_stop)) begin
          border = write_border(write_position);
          column = (border >= 0) ? column_at(border / BORDER_WORDS) : 0;
          if (!border_reads || border < 0 || border % BORDER_WORDS != 0 ||
              (returned[column] == BORDER_WORDS && (!probe || reads_finished()))) begin
            wr_valid <= 1'b1;
            wr_header <= write_header(write_position);
            wr_data <= header_data(write_header(write_position));
            write_is_injected = write_position >= write_total - write_inject_count;
          end
        end else if (!active && inject == INJ_WRITE_IDLE && inject_sequence != served_sequence) begin
          served_sequence = inject_sequence;
          wr_valid <= 1'b1;
          wr_header <= header(KIND_BORDER, 5, 0, 0);
          wr_data <= header_data(header(KIND_BORDER, 5, 0, 0));
          write_is_injected = 1'b1;
          write_is_idle = 1'b1;
        end
      end

      // NEXT DONE
      if (!done_valid || done_ready) begin
        done_valid <= 1'b0;
        if (active && write_position >= write_total && !(done_valid && done_ready)) begin
          done_valid <= 1'b1;
          done_token <= {token[63:16], 4'(index), 12'(row)};
          done_is_duplicate = 1'b0;
        end else if (!active && done_twice_pending) begin
          done_twice_pending = 1'b0;
          done_valid <= 1'b1;
          done_token <= last_done_token;
          done_is_duplicate = 1'b1;
        end
      end

      // RETURN READY
      case (ret_mode)
        2'd1: ret_ready_reg <= random_state[3:0] > 4'd3;
        default: ret_ready_reg <= 1'b1;
      endcase
    end

    busy <= active || pending_count != 0 || done_twice_pending;
  end

  final begin
    if (failed && (active || pending_count != 0))
      $display("core %0d: row %0d, %0d of %0d reads sent, %0d outstanding, %0d of %0d writes sent", index, row,
               read_position, read_total, pending_count, write_position, write_total);
  end

  initial begin
    seeded = 1'b0;
    paired = 1'b0;
    single = 1'b0;
    reversed = 1'b0;
    context_reads = 0;
    border_reads = 1'b0;
    pending_head = 0;
    pending_count = 0;
    random_state = 32'd1;
    done_is_duplicate = 1'b0;
    write_is_idle = 1'b0;
    cycle = 0;
    active = 1'b0;
    served_sequence = 8'd0;
    idle_read_pending = 1'b0;
    read_is_injected = 1'b0;
    read_is_direct = 1'b0;
    write_is_injected = 1'b0;
    done_twice_pending = 1'b0;
    read_position = 0;
    read_total = 0;
    write_position = 0;
    write_total = 0;
    rd_valid = 1'b0;
    wr_valid = 1'b0;
    done_valid = 1'b0;
    rd_addr = 32'd0;
    wr_header = 32'd0;
    wr_data = 256'd0;
    done_token = 64'd0;
    ret_ready_reg = 1'b1;
    injected = 32'd0;
    read_interval_sum = 32'd0;
    read_interval_count = 32'd0;
    write_interval_sum = 32'd0;
    write_interval_count = 32'd0;
    borders_read = 32'd0;
    borders_written = 32'd0;
    inflight_max = 8'd0;
    latency_max = 8'd0;
    busy = 1'b0;
  end

endmodule
