// Reference writer: frame and field copies of each final staging word.
module dbf_writer
  import dbf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  pipeline_clear,

  // PAIR TAKEN FROM THE FILTER
  input  logic                  handoff,
  input  logic                  handoff_buffer,
  // verilator lint_off UNUSEDSIGNAL
  input  pair_record_t          pair_record,
  // verilator lint_on UNUSEDSIGNAL
  output logic                  writer_ready,

  // LEFT-EDGE WRITE-BACKS OF THE NEXT PAIR
  input  logic                  writeback_write,
  input  logic [1:0]            writeback_plane,
  input  logic [4:0]            writeback_row,

  // STAGING READ
  output logic                  staging_read,
  output logic                  staging_read_buffer,
  output logic [7:0]            staging_read_address,
  input  logic                  staging_grant,
  input  logic [1:0][63:0]      staging_read_data,

  // ABOVE ROWS
  output logic                  above_write,
  output logic [2:0]            above_write_macro,    // 0 to 3 luma, 4 Cb, 5 Cr
  output logic [8:0]            above_write_address,
  output logic [63:0]           above_write_data,

  // REFERENCE PORT
  output logic                  ref_valid,
  input  logic                  ref_ready,
  output logic [31:0]           ref_addr,
  output logic [63:0]           ref_data,

  output logic [15:0]           pair_count,
  output logic                  idle
);

  localparam int QUEUE_DEPTH = 4;

  // word on its way from staging to the port
  typedef struct packed {
    logic              valid;
    logic              to_ref;
    logic              to_above;
    logic              last;
    logic [1:0]        plane;
    logic signed [6:0] row;        // picture row relative to the pair's first row
    logic              half;
    logic [2:0]        macro;
    logic [8:0]        address;
  } word_t;

  // the part of a word that the later stages carry
  typedef struct packed {
    logic              valid;
    logic              to_ref;
    logic              to_above;
    logic              last;
    logic              chroma;
    logic [2:0]        macro;
    logic [8:0]        address;
  } tail_t;

  typedef struct packed {
    logic [31:0] frame_address;
    logic [31:0] field_address;
    logic [63:0] data;
    logic        last;
  } entry_t;

  // PAIR COPY
  logic              busy;
  logic              setup;
  logic [3:0]        setup_count;
  logic              buffer;
  logic [6:0]        pair_x;
  logic [5:0]        pair_y;
  logic [7:0]        pair_y_padded;       // indexed by the setup count's low bits
  logic              last_row;
  logic              wait_writeback;
  logic [15:0]       stride;
  logic [31:0]       pair_row_product;    // pair_y * stride
  logic [2:0][31:0]  base_frame;          // per plane
  logic [2:0][31:0]  base_top;
  logic [2:0][31:0]  base_bottom;
  logic [63:0]       scoreboard;          // left-edge write-backs seen, luma rows then Cb then Cr
  logic [6:0]        step;
  logic              steps_done;

  // STEP DECODE
  word_t             word_now;
  logic [7:0]        word_address;
  logic              word_needs_writeback;
  logic [5:0]        word_scoreboard_bit;
  logic              word_skip;
  logic              word_allowed;
  logic              issue;

  // READ PIPELINE
  word_t             stage_1;
  tail_t             stage_2;
  logic              stage_3_valid;
  logic              stage_3_to_ref;
  logic              stage_3_to_above;
  logic              stage_3_last;
  logic [2:0]        stage_3_macro;
  logic [8:0]        stage_3_address;
  logic signed [31:0] low_full;         // row bits 0 to 3 times the stride
  logic signed [31:0] high_full;        // row bits 4 to 6
  logic signed [31:0] low_half;         // the same for the field row
  logic signed [31:0] high_half;
  logic [31:0]       frame_base_chosen;
  logic [31:0]       field_base_chosen;
  logic [31:0]       frame_address;
  logic [31:0]       field_address;

  // QUEUE AND PORT
  entry_t [QUEUE_DEPTH-1:0] queue;
  logic [2:0]        queue_count;
  logic [1:0]        queue_head;
  logic [1:0]        queue_tail;
  logic              beat;
  logic              out_last;
  logic [2:0]        in_flight_ref;
  logic              push;
  logic              pop;
  logic              load_port;

  // TAKE A PAIR
  always_ff @(posedge clk) begin
    if (handoff) begin
      buffer         <= handoff_buffer;
      pair_x         <= pair_record.pair_x;
      pair_y         <= pair_record.pair_y;
      last_row       <= pair_record.last_row;
      wait_writeback <= !pair_record.last_column;
      stride         <= pair_record.settings.luma_stride;
    end
  end

  // BASE ADDRESSES
  // The nine plane and copy bases start as copy base plus plane offset, taken with the record.
  // Setup then takes eight cycles: the pair-row product by shift and add, one bit of pair_y a
  // cycle, then one sum a cycle for the pair row and the pair column.
  assign pair_y_padded = {2'b00, pair_y};

  always_ff @(posedge clk) begin
    if (handoff) begin
      pair_row_product <= '0;
    end else if (setup && setup_count < 4'd6 && pair_y_padded[setup_count[2:0]]) begin
      pair_row_product <= pair_row_product + ({16'd0, stride} << setup_count[2:0]);
    end
    if (handoff) begin
      for (int plane = 0; plane < 3; plane++) begin
        base_frame[plane]  <= pair_record.settings.frame_base + plane_offset(plane);
        base_top[plane]    <= pair_record.settings.top_field_base + plane_offset(plane);
        base_bottom[plane] <= pair_record.settings.bottom_field_base + plane_offset(plane);
      end
    end
    case (setup ? setup_count : 4'd0)
      4'd6: begin
        base_frame[0]  <= base_frame[0] + (pair_row_product << 5);
        base_top[0]    <= base_top[0] + (pair_row_product << 4);
        base_bottom[0] <= base_bottom[0] + (pair_row_product << 4);
        for (int plane = 1; plane < 3; plane++) begin
          base_frame[plane]  <= base_frame[plane] + (pair_row_product << 3);
          base_top[plane]    <= base_top[plane] + (pair_row_product << 2);
          base_bottom[plane] <= base_bottom[plane] + (pair_row_product << 2);
        end
      end
      4'd7: begin
        base_frame[0]  <= base_frame[0] + {21'd0, pair_x, 4'd0};
        base_top[0]    <= base_top[0] + {21'd0, pair_x, 4'd0};
        base_bottom[0] <= base_bottom[0] + {21'd0, pair_x, 4'd0};
        for (int plane = 1; plane < 3; plane++) begin
          base_frame[plane]  <= base_frame[plane] + {22'd0, pair_x, 3'd0};
          base_top[plane]    <= base_top[plane] + {22'd0, pair_x, 3'd0};
          base_bottom[plane] <= base_bottom[plane] + {22'd0, pair_x, 3'd0};
        end
      end
      default: begin
      end
    endcase
  end

  function automatic logic [31:0] plane_offset(int plane);
    if (plane == 1) begin
      return pair_record.settings.cb_offset;
    end
    if (plane == 2) begin
      return pair_record.settings.cr_offset;
    end
    return '0;
  endfunction

  // STEP DECODE
  // Steps 0 to 15 are the above pair's rows that this pair's top edge finished, 16 to 47 the left
  // luma words by row, 48 to 79 the right luma words, 80 to 111 the Cb and Cr words. Words that
  // wait for the next pair's left edge come last, so that a pair whose right neighbour is never
  // filtered (discard) still writes every word that neighbour could not change.
  always_comb begin
    logic [5:0] luma_step;
    logic [4:0] chroma_step;
    logic [4:0] luma_row;
    logic [3:0] chroma_row;
    logic [2:0] offset;

    luma_step   = 6'(step - 7'd16);
    chroma_step = 5'(step - 7'd80);
    luma_row    = luma_step[4:0];
    chroma_row  = chroma_step[3:0];
    word_now = '0;
    word_address = '0;
    word_needs_writeback = 1'b0;
    word_scoreboard_bit = '0;
    word_skip = 1'b0;
    offset = '0;

    if (step < 7'd12) begin
      word_now.to_ref = 1'b1;
      word_now.row    = 7'(-6 + int'(step[3:1]));
      word_now.half   = step[0];
      word_address    = 8'd96 + {1'b0, step};
      word_skip       = (pair_y == 6'd0);
    end else if (step < 7'd16) begin
      word_now.to_ref = 1'b1;
      word_now.plane  = {step[1], !step[1]};
      word_now.row    = step[0] ? -7'sd1 : -7'sd2;
      word_address    = 8'd96 + {1'b0, step};
      word_skip       = (pair_y == 6'd0);
    end else if (step < 7'd80) begin
      offset = 3'(luma_row - 5'd24);
      word_now.to_ref   = last_row || (luma_row <= 5'd25);
      word_now.to_above = !last_row && (luma_row >= 5'd24);
      word_now.row      = {2'b00, luma_row};
      word_now.half     = luma_step[5];
      word_now.macro    = {1'b0, offset[0], offset[2]};
      word_now.address  = {pair_x, offset[1], luma_step[5]};
      word_address      = {2'b00, luma_row, luma_step[5]};
      word_needs_writeback = luma_step[5];
      word_scoreboard_bit  = {1'b0, luma_row};
    end else begin
      offset = 3'(chroma_row - 4'd12);
      word_now.plane    = chroma_step[4] ? 2'd2 : 2'd1;
      word_now.to_ref   = last_row || (chroma_row <= 4'd13);
      word_now.to_above = !last_row && (chroma_row >= 4'd12);
      word_now.row      = {3'b000, chroma_row};
      word_now.macro    = chroma_step[4] ? 3'd5 : 3'd4;
      word_now.address  = {pair_x, offset[1:0]};
      word_address      = 8'd64 + {3'b000, chroma_step[4:0]};
      word_needs_writeback = 1'b1;
      word_scoreboard_bit  = {1'b1, chroma_step[4:0]};
    end
    word_now.last  = last_row ? (step == 7'd111) : (step == 7'd109);
    word_now.valid = 1'b1;
  end

  // One queue place is kept for every word read and not yet queued.
  assign word_allowed = (!word_needs_writeback || !wait_writeback || scoreboard[word_scoreboard_bit])
                      && (!word_now.to_ref || ({1'b0, queue_count} + {1'b0, in_flight_ref}) < 4'(QUEUE_DEPTH));
  assign staging_read         = busy && !setup && !steps_done && !word_skip && word_allowed;
  assign staging_read_buffer  = buffer;
  assign staging_read_address = word_address;
  assign issue                = staging_read && staging_grant;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy        <= 1'b0;
      setup       <= 1'b0;
      setup_count <= '0;
      step        <= '0;
      steps_done  <= 1'b0;
      scoreboard  <= '0;
    end else if (pipeline_clear) begin
      busy        <= 1'b0;
      setup       <= 1'b0;
      setup_count <= '0;
      step        <= '0;
      steps_done  <= 1'b0;
      scoreboard  <= '0;
    end else begin
      if (handoff) begin
        busy        <= 1'b1;
        setup       <= 1'b1;
        setup_count <= '0;
        step        <= '0;
        steps_done  <= 1'b0;
      end else if (setup) begin
        setup_count <= setup_count + 4'd1;
        if (setup_count == 4'd7) begin
          setup <= 1'b0;
        end
      end else if (busy && !steps_done && (issue || word_skip)) begin
        step <= step + 7'd1;
        if (step == 7'd111) begin
          steps_done <= 1'b1;
        end
      end else if (busy && steps_done && !stage_1.valid && !stage_2.valid && !stage_3_valid) begin
        busy <= 1'b0;
      end

      if (handoff) begin
        scoreboard <= '0;
      end else if (writeback_write) begin
        case (writeback_plane)
          2'd0:    scoreboard[{1'b0, writeback_row}] <= 1'b1;
          2'd1:    scoreboard[{2'b10, writeback_row[3:0]}] <= 1'b1;
          default: scoreboard[{2'b11, writeback_row[3:0]}] <= 1'b1;
        endcase
      end
    end
  end

  assign writer_ready = !busy || (steps_done && !stage_1.valid && !stage_2.valid && !stage_3_valid);

  // READ PIPELINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_1       <= '0;
      stage_2       <= '0;
      stage_3_valid <= 1'b0;
    end else if (pipeline_clear) begin
      stage_1       <= '0;
      stage_2       <= '0;
      stage_3_valid <= 1'b0;
    end else begin
      stage_1       <= issue ? word_now : '0;
      stage_2.valid    <= stage_1.valid;
      stage_2.to_ref   <= stage_1.to_ref;
      stage_2.to_above <= stage_1.to_above;
      stage_2.last     <= stage_1.last;
      stage_2.chroma   <= (stage_1.plane != 2'd0);
      stage_2.macro    <= stage_1.macro;
      stage_2.address  <= stage_1.address;
      stage_3_valid <= stage_2.valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_3_to_ref   <= stage_2.to_ref;
    stage_3_to_above <= stage_2.to_above;
    stage_3_last     <= stage_2.last;
    stage_3_macro    <= stage_2.macro;
    stage_3_address  <= stage_2.address;
  end

  // ROW OFFSETS
  // The row times the stride is kept as two partial sums, which the address adders take as they
  // are, to keep each stage to a few adder levels. The row's sign bit weighs minus 64 strides.
  logic signed [6:0] field_row;
  assign field_row = stage_1.row >>> 1;

  // The low sum is a multiple of 16, so the half's eight bytes are ORed into it. The plane and
  // copy bases are chosen here too, a stage ahead of the sums.
  always_ff @(posedge clk) begin
    low_full   <= row_part(stage_1.row[3:0], stride) | {28'd0, stage_1.half, 3'd0};
    high_full  <= row_top(stage_1.row[6:4], stride);
    low_half   <= row_part(field_row[3:0], stride) | {28'd0, stage_1.half, 3'd0};
    high_half  <= row_top(field_row[6:4], stride);
    case (stage_1.plane)
      2'd1: begin
        frame_base_chosen <= base_frame[1];
        field_base_chosen <= stage_1.row[0] ? base_bottom[1] : base_top[1];
      end
      2'd2: begin
        frame_base_chosen <= base_frame[2];
        field_base_chosen <= stage_1.row[0] ? base_bottom[2] : base_top[2];
      end
      default: begin
        frame_base_chosen <= base_frame[0];
        field_base_chosen <= stage_1.row[0] ? base_bottom[0] : base_top[0];
      end
    endcase
  end

  function automatic logic signed [31:0] row_part(logic [3:0] bits, logic [15:0] value);
    logic signed [31:0] sum;
    sum = '0;
    for (int i = 0; i < 4; i++) begin
      if (bits[i]) begin
        sum = sum + ({16'd0, value} << i);
      end
    end
    return sum;
  endfunction

  function automatic logic signed [31:0] row_top(logic [2:0] bits, logic [15:0] value);
    logic signed [31:0] sum;
    sum = '0;
    if (bits[0]) begin
      sum = sum + ({16'd0, value} << 4);
    end
    if (bits[1]) begin
      sum = sum + ({16'd0, value} << 5);
    end
    if (bits[2]) begin
      sum = sum - ({16'd0, value} << 6);
    end
    return sum;
  endfunction

  // Chroma rows are half a luma stride apart. The stride is a multiple of 16, so each partial
  // sum halves exactly.
  logic signed [31:0] chroma_low_full;
  logic signed [31:0] chroma_high_full;
  logic signed [31:0] chroma_low_half;
  logic signed [31:0] chroma_high_half;
  assign chroma_low_full  = low_full >>> 1;
  assign chroma_high_full = high_full >>> 1;
  assign chroma_low_half  = low_half >>> 1;
  assign chroma_high_half = high_half >>> 1;

  always_ff @(posedge clk) begin
    if (!stage_2.chroma) begin
      frame_address <= frame_base_chosen + low_full + high_full;
      field_address <= field_base_chosen + low_half + high_half;
    end else begin
      frame_address <= frame_base_chosen + chroma_low_full + chroma_high_full;
      field_address <= field_base_chosen + chroma_low_half + chroma_high_half;
    end
  end

  always_comb begin
    in_flight_ref = {2'b00, stage_1.valid & stage_1.to_ref} + {2'b00, stage_2.valid & stage_2.to_ref}
                  + {2'b00, stage_3_valid & stage_3_to_ref};
  end

  // ABOVE ROW WRITES
  assign above_write         = stage_3_valid && stage_3_to_above;
  assign above_write_macro   = stage_3_macro;
  assign above_write_address = stage_3_address;
  assign above_write_data    = staging_read_data[buffer];

  // QUEUE
  assign push = stage_3_valid && stage_3_to_ref;
  assign load_port = (queue_count != 3'd0) && (!ref_valid || ref_ready);
  assign pop = load_port && beat;

  always_ff @(posedge clk) begin
    if (push) begin
      queue[queue_tail].frame_address <= frame_address;
      queue[queue_tail].field_address <= field_address;
      queue[queue_tail].data          <= staging_read_data[buffer];
      queue[queue_tail].last          <= stage_3_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
      queue_head  <= '0;
      queue_tail  <= '0;
      beat        <= 1'b0;
    end else if (pipeline_clear) begin
      queue_count <= '0;
      queue_head  <= '0;
      queue_tail  <= '0;
      beat        <= 1'b0;
    end else begin
      if (push) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (pop) begin
        queue_head <= queue_head + 2'd1;
      end
      if (push && !pop) begin
        queue_count <= queue_count + 3'd1;
      end else if (pop && !push) begin
        queue_count <= queue_count - 3'd1;
      end
      if (load_port) begin
        beat <= ~beat;
      end
    end
  end

  // REFERENCE PORT
  // The frame copy of a word goes first, then its field copy.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_valid  <= 1'b0;
      out_last   <= 1'b0;
      pair_count <= '0;
    end else if (pipeline_clear) begin
      ref_valid  <= 1'b0;
      out_last   <= 1'b0;
      pair_count <= '0;
    end else begin
      if (load_port) begin
        ref_valid <= 1'b1;
        out_last  <= beat && queue[queue_head].last;
      end else if (ref_ready) begin
        ref_valid <= 1'b0;
        out_last  <= 1'b0;
      end
      if (ref_valid && ref_ready && out_last) begin
        pair_count <= pair_count + 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_port) begin
      ref_addr <= beat ? queue[queue_head].field_address : queue[queue_head].frame_address;
      ref_data <= queue[queue_head].data;
    end
  end

  assign idle = !busy && (queue_count == 3'd0) && !ref_valid;

endmodule
