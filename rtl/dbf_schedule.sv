// Edge order, window moves and SRAM requests of the filter cluster.
module dbf_schedule
  import dbf_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       pipeline_clear,

  // PAIR BUFFERS
  input  logic                       recon_pair_done,
  input  logic                       recon_buffer,
  output logic [1:0]                 buffer_free,
  output logic                       pair_read,
  output logic                       pair_read_buffer,
  output logic [7:0]                 pair_read_address,
  input  logic [63:0]                pair_read_data,

  // EDGE TABLE AND RECORD
  input  logic [1:0]                 edges_ready,
  output logic                       edges_release,
  output logic                       edge_read_bank,
  output logic [6:0]                 edge_read_index,
  input  logic [11:0]                edge_read_bs,
  // verilator lint_off UNUSEDSIGNAL
  input  pair_record_t               pair_record,
  // verilator lint_on UNUSEDSIGNAL

  // ABOVE ROWS
  output logic                       above_read,
  output logic [1:0]                 above_read_plane,
  output logic [8:0]                 above_read_address,
  input  logic                       above_grant,
  input  logic [5:0][63:0]           above_read_data,

  // STAGING
  output logic                       flush_write,
  output logic                       flush_buffer,
  output logic [7:0]                 flush_address,
  output logic [63:0]                flush_write_data,
  output logic [63:0]                flush_mask,
  output logic                       writeback_write,
  output logic                       writeback_buffer,
  output logic [7:0]                 writeback_address,
  output logic [63:0]                writeback_write_data,
  output logic [63:0]                writeback_mask,
  output logic [1:0]                 writeback_plane,
  output logic [4:0]                 writeback_row,

  // WRITER
  input  logic                       writer_ready,
  output logic                       handoff,
  output logic                       handoff_buffer,

  // LEFT COLUMN STORE
  output logic                       left_write,
  output logic [1:0]                 left_write_plane,
  output logic [4:0]                 left_write_row,
  output logic [31:0]                left_write_data,
  output logic [1:0]                 left_read_plane,
  output logic [4:0]                 left_read_row,
  input  logic [31:0]                left_read_data,

  // WINDOW
  output logic                       load_q,
  output logic [1:0]                 load_q_column,
  output logic                       load_q_half,
  output logic [63:0]                load_q_data,
  output logic                       load_l,
  output logic [1:0]                 load_l_row,
  output logic [31:0]                load_l_data,
  output logic                       load_a,
  output logic                       load_a_luma,
  output logic [1:0]                 load_a_word,
  output logic [3:0][63:0]           load_a_data,
  output logic                       advance,
  output logic                       advance_load,
  output logic                       gather_vertical,
  output logic [1:0]                 gather_edge,
  output logic [1:0]                 gather_p_mode,
  output logic [1:0]                 gather_q_mode,
  output logic [LANES-1:0][2:0]      gather_index,
  output logic                       scatter_vertical,
  output logic [1:0]                 scatter_edge,
  output logic [1:0]                 scatter_p_mode,
  output logic [1:0]                 scatter_q_mode,
  output logic                       scatter_chroma,
  output logic [LANES-1:0][2:0]      scatter_index,
  output logic [1:0]                 flush_row,
  output logic                       flush_half,
  input  logic [63:0]                flush_data,
  input  logic [31:0]                flush_left_luma,
  input  logic [15:0]                flush_left_chroma,
  output logic [1:0]                 left_row,
  input  logic [31:0]                left_data,
  output logic [2:0]                 above_row,
  output logic                       above_half,
  input  logic [63:0]                above_data,

  // LANES
  output logic [LANES-1:0]           line_valid,
  output logic                       line_chroma,
  output logic [LANES-1:0][2:0]      line_bs,
  output logic [LANES-1:0][5:0]      line_qp_p,
  output logic [5:0]                 line_qp_q,
  output logic [4:0]                 line_alpha_offset,
  output logic [4:0]                 line_beta_offset,

  output logic                       idle
);

  // p and q modes, as in the window
  localparam logic [1:0] P_INNER  = 2'd0;
  localparam logic [1:0] P_FRAME  = 2'd1;
  localparam logic [1:0] P_EVEN   = 2'd2;
  localparam logic [1:0] P_ODD    = 2'd3;
  localparam logic [1:0] Q_NORMAL = 2'd0;
  localparam logic [1:0] Q_EVEN   = 2'd1;
  localparam logic [1:0] Q_ODD    = 2'd2;

  // horizontal groups
  localparam logic [1:0] H_INNER = 2'd0;
  localparam logic [1:0] H_TOP   = 2'd1;
  localparam logic [1:0] H_PASS0 = 2'd2;   // first field pass of a frame macroblock under a field pair
  localparam logic [1:0] H_PASS1 = 2'd3;

  // macroblocks that can hold p0
  localparam logic [2:0] MB_TOP        = 3'd0;
  localparam logic [2:0] MB_LEFT_TOP   = 3'd2;
  localparam logic [2:0] MB_ABOVE_TOP  = 3'd4;
  localparam logic [2:0] MB_ABOVE_BOT  = 3'd5;

  localparam int LUMA_SLOTS = 4 / LANES;

  typedef enum logic [3:0] {
    S_IDLE,
    S_PLANE,
    S_ABOVE_LOAD,
    S_UNIT,
    S_ADVANCE,
    S_VERTICAL,
    S_HORIZONTAL,
    S_TAIL,
    S_DRAIN,
    S_ABOVE_FLUSH,
    S_PLANE_END,
    S_PAIR_END
  } state_t;

  // slot carried from the sequencer to the lanes and back to the window
  typedef struct packed {
    logic                    valid;
    logic                    vertical;
    logic [1:0]              edge_number;
    logic [1:0]              p_mode;
    logic [1:0]              q_mode;
    logic                    chroma;
    logic [LANES-1:0][2:0]   index;
  } scatter_t;

  typedef struct packed {
    logic                    valid;
    logic                    vertical;
    logic [1:0]              edge_number;
    logic [1:0]              p_mode;
    logic [1:0]              q_mode;
    logic                    chroma;
    logic [1:0]              plane;
    logic                    macroblock;
    logic [LANES-1:0]        lines;
    logic [LANES-1:0][2:0]   index;
    logic [LANES-1:0][1:0]   bs_line;
    logic [LANES-1:0][2:0]   p_macroblock;
  } slot_t;

  state_t      state;
  logic        turn;
  logic [1:0]  plane;
  logic        unit;
  logic [2:0]  row;
  logic [1:0]  edge_number;
  logic [1:0]  group;
  logic [1:0]  segment;
  logic [1:0]  slot;
  logic [1:0]  gap;
  logic [3:0]  request_count;
  logic [3:0]  return_count;

  logic        luma;
  logic        field;
  logic        frame_under_field;
  logic [2:0]  last_row;
  logic [1:0]  last_edge;
  logic [1:0]  last_segment;
  logic [1:0]  last_slot;
  logic        row_macroblock;
  logic [1:0]  row_in_macroblock;
  logic [1:0]  group_kind;
  logic        group_last;
  logic        group_skip;
  logic        in_flight;
  logic        issue_busy;
  logic        horizontal_wait;
  logic        row_done;
  logic        start_ok;

  slot_t       slot_now;
  slot_t       slot_issue;
  scatter_t    slot_delay;
  scatter_t    slot_late;
  scatter_t    slot_result;

  // bank tags: picture row base and stride of each window bank
  logic        current_valid;
  logic        previous_valid;
  logic [4:0]  current_base;
  logic        current_stride;
  logic [4:0]  previous_base;
  logic        previous_stride;
  logic [1:0]  current_plane;
  logic [1:0]  previous_plane;

  // flush engine
  logic        flush_active;
  logic        flush_above;
  logic [1:0]  flush_plane;
  logic [4:0]  flush_base;
  logic        flush_stride;
  logic [3:0]  flush_count;
  logic [3:0]  flush_last;
  logic [4:0]  flush_picture_row;
  logic        flush_start_rows;
  logic        flush_start_above;

  // write-back engine
  logic        writeback_active;
  logic        writeback_start;
  logic [1:0]  writeback_count;
  logic [4:0]  writeback_picture_row;

  // loader of the next block row, running ahead of the sequencer through units and planes
  logic        load_start;
  logic        load_pending;
  logic        load_luma;
  logic [1:0]  load_plane;
  logic        load_unit;
  logic [2:0]  load_last_row;
  logic [3:0]  load_last_word;
  logic        loading;
  logic [2:0]  load_row;
  logic        load_macroblock;
  logic [1:0]  load_in_macroblock;
  logic [3:0]  load_requests;
  logic [3:0]  load_returns;
  logic        next_full;
  logic [4:0]  next_base;
  logic        next_stride;
  logic [1:0]  next_plane;
  logic        left_active;
  logic [1:0]  left_count;

  // read returns
  logic [2:0]  pair_return;
  logic [2:0][2:0] pair_return_word;
  logic [2:0]  above_return;
  logic [2:0][1:0] above_return_word;
  logic [1:0]  first_edge;

  // PAIR SHAPE
  assign luma              = (plane == 2'd0);
  assign field             = pair_record.field;
  assign frame_under_field = !pair_record.field && pair_record.above_field && (pair_record.pair_y != 6'd0);
  assign last_row          = field ? (luma ? 3'd3 : 3'd1) : (luma ? 3'd7 : 3'd3);
  assign last_edge         = luma ? 2'd3 : 2'd1;
  assign last_segment      = luma ? 2'd3 : 2'd1;
  assign last_slot         = luma ? 2'(LUMA_SLOTS - 1) : 2'd1;
  assign in_flight         = slot_issue.valid | slot_delay.valid | slot_late.valid | slot_result.valid;
  assign issue_busy        = slot_issue.valid | slot_delay.valid | slot_late.valid;
  // The first slot of a horizontal group waits until the slots before it are in the window.
  assign horizontal_wait   = (slot == 2'd0) && (segment == 2'd0) && issue_busy;
  assign first_edge        = (pair_record.pair_x == 7'd0 || !pair_record.left_edge) ? 2'd1 : 2'd0;

  always_comb begin
    if (field) begin
      row_macroblock    = unit;
      row_in_macroblock = row[1:0];
    end else begin
      row_macroblock    = luma ? row[2] : row[1];
      row_in_macroblock = luma ? row[1:0] : {1'b0, row[0]};
    end
  end

  // HORIZONTAL GROUPS OF A BLOCK ROW
  always_comb begin
    group_kind = H_INNER;
    group_last = 1'b1;
    group_skip = 1'b0;
    if (row == 3'd0) begin
      group_kind = H_TOP;
      group_skip = (pair_record.pair_y == 6'd0) || frame_under_field || !pair_record.top_edge;
    end else if (frame_under_field && row == 3'd1) begin
      case (group)
        2'd0:    group_kind = H_PASS0;
        2'd1:    group_kind = H_PASS1;
        default: group_kind = H_INNER;
      endcase
      group_last = (group == 2'd2);
      group_skip = (group != 2'd2) && !pair_record.top_edge;
    end
  end

  // SLOT OF THIS CYCLE
  always_comb begin
    logic [1:0] line;
    logic       left_bottom;
    logic [6:0] index;

    slot_now = '0;
    slot_now.chroma      = !luma;
    slot_now.plane       = plane;
    slot_now.macroblock  = row_macroblock;
    slot_now.edge_number = edge_number;
    index = '0;

    if (state == S_VERTICAL && gap == 2'd0) begin
      slot_now.valid    = 1'b1;
      slot_now.vertical = 1'b1;
      if (luma) begin
        index = {1'b0, row_macroblock, 1'b0, edge_number, row_in_macroblock};
      end else begin
        index = {1'b0, row_macroblock, 1'b0, edge_number[0], 1'b0, row_in_macroblock[0], slot[0]};
      end
    end

    if (state == S_HORIZONTAL && !group_skip && !horizontal_wait) begin
      slot_now.valid = 1'b1;
      case (group_kind)
        H_PASS0: begin
          slot_now.p_mode = P_EVEN;
          slot_now.q_mode = Q_EVEN;
        end
        H_PASS1: begin
          slot_now.p_mode = P_ODD;
          slot_now.q_mode = Q_ODD;
        end
        H_TOP: begin
          slot_now.p_mode = !field ? P_FRAME : (row_macroblock ? P_ODD : P_EVEN);
          slot_now.q_mode = Q_NORMAL;
        end
        default: begin
          slot_now.p_mode = P_INNER;
          slot_now.q_mode = Q_NORMAL;
        end
      endcase
      if (luma) begin
        case (group_kind)
          H_PASS0: index = {5'b00100, segment};
          H_PASS1: index = {5'b10000, segment};
          default: index = {1'b0, row_macroblock, 1'b1, row_in_macroblock, segment};
        endcase
      end else begin
        case (group_kind)
          H_PASS0: index = {5'b00100, segment[0], slot[0]};
          H_PASS1: index = {5'b10000, segment[0], slot[0]};
          default: index = {1'b0, row_macroblock, 1'b1, row_in_macroblock[0], 1'b0, segment[0], slot[0]};
        endcase
      end
    end

    for (int lane = 0; lane < LANES; lane++) begin
      line = 2'(int'(slot) * (luma ? LANES : 2) + lane);
      // p0 of a left edge line lies in the left macroblock of its picture row
      if (pair_record.left_field) begin
        left_bottom = field ? unit : line[0];
      end else if (field) begin
        left_bottom = luma ? row[1] : row[0];
      end else begin
        left_bottom = row_macroblock;
      end
      slot_now.lines[lane]   = (lane < (luma ? LANES : 2));
      // A chroma line takes the bS of the luma line in its own field, which in a frame
      // macroblock is the luma line of the same parity, not line 2k.
      if (luma) begin
        slot_now.bs_line[lane] = line;
      end else if (field) begin
        slot_now.bs_line[lane] = {line[0], 1'b0};
      end else begin
        slot_now.bs_line[lane] = {1'b0, line[0]};
      end
      if (slot_now.vertical) begin
        slot_now.index[lane] = {2'b00, line[1]};
        if (edge_number != 2'd0) begin
          slot_now.p_macroblock[lane] = {2'b00, row_macroblock};
        end else begin
          slot_now.p_macroblock[lane] = MB_LEFT_TOP + {2'b00, left_bottom};
        end
      end else begin
        slot_now.index[lane] = {segment, line[1]};
        case (group_kind)
          H_PASS0: slot_now.p_macroblock[lane] = MB_ABOVE_TOP;
          H_PASS1: slot_now.p_macroblock[lane] = MB_ABOVE_BOT;
          H_TOP: begin
            if (field && !row_macroblock && pair_record.above_field) begin
              slot_now.p_macroblock[lane] = MB_ABOVE_TOP;
            end else begin
              slot_now.p_macroblock[lane] = MB_ABOVE_BOT;
            end
          end
          default: begin
            slot_now.p_macroblock[lane] = (row_in_macroblock == 2'd0) ? MB_TOP : {2'b00, row_macroblock};
          end
        endcase
      end
    end
    edge_read_index = index;
  end

  // SLOT PIPELINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_issue  <= '0;
      slot_delay  <= '0;
      slot_late   <= '0;
      slot_result <= '0;
    end else if (pipeline_clear) begin
      slot_issue  <= '0;
      slot_delay  <= '0;
      slot_late   <= '0;
      slot_result <= '0;
    end else begin
      slot_issue  <= slot_now;
      slot_delay.valid       <= slot_issue.valid;
      slot_delay.vertical    <= slot_issue.vertical;
      slot_delay.edge_number <= slot_issue.edge_number;
      slot_delay.p_mode      <= slot_issue.p_mode;
      slot_delay.q_mode      <= slot_issue.q_mode;
      slot_delay.chroma      <= slot_issue.chroma;
      slot_delay.index       <= slot_issue.index;
      slot_late              <= slot_delay;
      slot_result            <= slot_late;
    end
  end

  // LANE INPUTS
  // Registered beside the window's gather register.
  logic [LANES-1:0]      line_valid_next;
  logic                  line_chroma_next;
  logic [LANES-1:0][2:0] line_bs_next;
  logic [LANES-1:0][5:0] line_qp_p_next;
  logic [5:0]            line_qp_q_next;
  logic [4:0]            line_alpha_offset_next;
  logic [4:0]            line_beta_offset_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_valid <= '0;
    end else if (pipeline_clear) begin
      line_valid <= '0;
    end else begin
      line_valid <= line_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    line_chroma       <= line_chroma_next;
    line_bs           <= line_bs_next;
    line_qp_p         <= line_qp_p_next;
    line_qp_q         <= line_qp_q_next;
    line_alpha_offset <= line_alpha_offset_next;
    line_beta_offset  <= line_beta_offset_next;
  end

  always_comb begin
    mb_qp_t q_set;
    mb_qp_t p_set;
    q_set = pair_record.current_qp[slot_issue.macroblock];
    line_chroma_next       = slot_issue.chroma;
    line_alpha_offset_next = pair_record.alpha_offset[slot_issue.macroblock];
    line_beta_offset_next  = pair_record.beta_offset[slot_issue.macroblock];
    case (slot_issue.plane)
      2'd0:    line_qp_q_next = q_set.qp_y;
      2'd1:    line_qp_q_next = q_set.qp_cb;
      default: line_qp_q_next = q_set.qp_cr;
    endcase
    for (int lane = 0; lane < LANES; lane++) begin
      line_valid_next[lane] = slot_issue.valid & slot_issue.lines[lane];
      line_bs_next[lane]    = edge_read_bs[3 * slot_issue.bs_line[lane] +: 3];
      case (slot_issue.p_macroblock[lane])
        3'd0:    p_set = pair_record.current_qp[0];
        3'd1:    p_set = pair_record.current_qp[1];
        3'd2:    p_set = pair_record.left_qp[0];
        3'd3:    p_set = pair_record.left_qp[1];
        3'd4:    p_set = pair_record.above_qp[0];
        default: p_set = pair_record.above_qp[1];
      endcase
      case (slot_issue.plane)
        2'd0:    line_qp_p_next[lane] = p_set.qp_y;
        2'd1:    line_qp_p_next[lane] = p_set.qp_cb;
        default: line_qp_p_next[lane] = p_set.qp_cr;
      endcase
    end
  end

  assign gather_vertical  = slot_issue.vertical;
  assign gather_edge      = slot_issue.edge_number;
  assign gather_p_mode    = slot_issue.p_mode;
  assign gather_q_mode    = slot_issue.q_mode;
  assign gather_index     = slot_issue.index;
  assign scatter_vertical = slot_result.vertical;
  assign scatter_edge     = slot_result.edge_number;
  assign scatter_p_mode   = slot_result.p_mode;
  assign scatter_q_mode   = slot_result.q_mode;
  assign scatter_chroma   = slot_result.chroma;
  assign scatter_index    = slot_result.index;

  // START CONDITION
  // A picture one pair wide reads the above rows of the pair that the writer has just taken.
  assign start_ok = !buffer_free[turn] && edges_ready[turn]
                  && (writer_ready || pair_record.settings.width != 7'd1 || pair_record.pair_y == 6'd0);

  // SEQUENCER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_IDLE;
      turn <= 1'b0;
      plane <= '0;
      unit <= 1'b0;
      row <= '0;
      edge_number <= '0;
      group <= '0;
      segment <= '0;
      slot <= '0;
      gap <= '0;
      request_count <= '0;
    end else if (pipeline_clear) begin
      state <= S_IDLE;
      turn <= 1'b0;
      plane <= '0;
      unit <= 1'b0;
      row <= '0;
      edge_number <= '0;
      group <= '0;
      segment <= '0;
      slot <= '0;
      gap <= '0;
      request_count <= '0;
    end else begin
      case (state)
        S_IDLE: begin
          if (start_ok) begin
            plane <= 2'd0;
            state <= S_PLANE;
          end
        end

        S_PLANE: begin
          unit <= 1'b0;
          request_count <= '0;
          if (!flush_active) begin
            state <= (pair_record.pair_y != 6'd0) ? S_ABOVE_LOAD : S_UNIT;
          end
        end

        S_ABOVE_LOAD: begin
          if (above_read && above_grant) begin
            request_count <= request_count + 4'd1;
          end
          if (request_count == 4'd4 && return_count == 4'd4) begin
            state <= S_UNIT;
          end
        end

        S_UNIT: begin
          row <= '0;
          state <= S_ADVANCE;
        end

        S_ADVANCE: begin
          if (advance) begin
            edge_number <= first_edge;
            slot <= '0;
            gap <= '0;
            state <= S_VERTICAL;
          end
        end

        S_VERTICAL: begin
          if (gap != 2'd0) begin
            gap <= gap - 2'd1;
          end else if (slot != last_slot) begin
            slot <= slot + 2'd1;
          end else begin
            slot <= '0;
            // An edge reads what the previous edge wrote on the same lines, and a result is back
            // in the window four cycles after its slot, so dependent slots start four cycles apart.
            if (edge_number != last_edge) begin
              edge_number <= edge_number + 2'd1;
              gap <= (luma && LUMA_SLOTS == 1) ? 2'd3 : 2'd2;
            end else begin
              state <= S_DRAIN;
            end
          end
        end

        S_DRAIN: begin
          if (!slot_issue.valid) begin
            group <= '0;
            segment <= '0;
            slot <= '0;
            state <= S_HORIZONTAL;
          end
        end

        S_HORIZONTAL: begin
          if (group_skip) begin
            if (!group_last) begin
              group <= group + 2'd1;
            end
          end else if (!horizontal_wait) begin
            if (slot != last_slot) begin
              slot <= slot + 2'd1;
            end else begin
              slot <= '0;
              if (segment != last_segment) begin
                segment <= segment + 2'd1;
              end else begin
                segment <= '0;
                if (!group_last) begin
                  group <= group + 2'd1;
                end
              end
            end
          end
          // The last rows of a unit leave through the next unit's advances.
          if (row_done) begin
            if (row != last_row) begin
              row <= row + 3'd1;
              state <= S_ADVANCE;
            end else if (field && !unit) begin
              unit <= 1'b1;
              state <= S_UNIT;
            end else if (pair_record.pair_y != 6'd0) begin
              state <= S_ABOVE_FLUSH;
            end else begin
              state <= S_PLANE_END;
            end
          end
        end

        S_ABOVE_FLUSH: begin
          if (flush_start_above) begin
            state <= S_PLANE_END;
          end
        end

        S_PLANE_END: begin
          if (!flush_active) begin
            if (plane == 2'd2) begin
              state <= S_TAIL;
            end else begin
              plane <= plane + 2'd1;
              state <= S_PLANE;
            end
          end
        end

        // Two advances without a load move the pair's last two block rows out.
        S_TAIL: begin
          if (!in_flight && !flush_active && !current_valid && !previous_valid) begin
            state <= S_PAIR_END;
          end
        end

        S_PAIR_END: begin
          if (handoff) begin
            turn <= ~turn;
            state <= S_IDLE;
          end
        end

        default: state <= S_IDLE;
      endcase
    end
  end

  assign row_done = (state == S_HORIZONTAL) && group_last
                  && (group_skip || (!horizontal_wait && slot == last_slot && segment == last_segment));

  // ADVANCE AND BANK TAGS
  assign advance_load = (state == S_ADVANCE);
  assign advance = !in_flight && !flush_active
                 && ((state == S_ADVANCE && !writeback_active && next_full)
                     || (state == S_TAIL && (current_valid || previous_valid)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_valid  <= 1'b0;
      previous_valid <= 1'b0;
    end else if (pipeline_clear) begin
      current_valid  <= 1'b0;
      previous_valid <= 1'b0;
    end else if (advance) begin
      previous_valid <= current_valid;
      current_valid  <= advance_load;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      current_base    <= next_base;
      current_stride  <= next_stride;
      current_plane   <= next_plane;
      previous_base   <= current_base;
      previous_stride <= current_stride;
      previous_plane  <= current_plane;
    end
  end

  // LOADER
  // Block rows are read in the sequencer's order, one ahead, while the current one is filtered.
  assign load_luma      = (load_plane == 2'd0);
  assign load_last_row  = field ? (load_luma ? 3'd3 : 3'd1) : (load_luma ? 3'd7 : 3'd3);
  assign load_last_word = load_luma ? 4'd7 : 4'd3;
  assign load_start     = load_pending && !loading && (!next_full || (advance && advance_load));

  always_comb begin
    if (field) begin
      load_macroblock    = load_unit;
      load_in_macroblock = load_row[1:0];
    end else begin
      load_macroblock    = load_luma ? load_row[2] : load_row[1];
      load_in_macroblock = load_luma ? load_row[1:0] : {1'b0, load_row[0]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loading       <= 1'b0;
      next_full     <= 1'b0;
      load_pending  <= 1'b0;
      load_plane    <= '0;
      load_unit     <= 1'b0;
      load_row      <= '0;
      load_requests <= '0;
      load_returns  <= '0;
    end else if (pipeline_clear) begin
      loading       <= 1'b0;
      next_full     <= 1'b0;
      load_pending  <= 1'b0;
      load_plane    <= '0;
      load_unit     <= 1'b0;
      load_row      <= '0;
      load_requests <= '0;
      load_returns  <= '0;
    end else if (state == S_IDLE) begin
      loading       <= 1'b0;
      next_full     <= 1'b0;
      load_pending  <= start_ok;
      load_plane    <= '0;
      load_unit     <= 1'b0;
      load_row      <= '0;
    end else begin
      if (load_start) begin
        loading       <= 1'b1;
        load_requests <= '0;
        load_returns  <= '0;
      end else begin
        if (pair_read) begin
          load_requests <= load_requests + 4'd1;
        end
        if (pair_return[2]) begin
          load_returns <= load_returns + 4'd1;
        end
      end
      if (advance && advance_load) begin
        next_full <= 1'b0;
      end
      if (loading && load_returns > load_last_word && !left_active) begin
        loading   <= 1'b0;
        next_full <= 1'b1;
        if (load_row != load_last_row) begin
          load_row <= load_row + 3'd1;
        end else if (field && !load_unit) begin
          load_row  <= '0;
          load_unit <= 1'b1;
        end else if (load_plane != 2'd2) begin
          load_row   <= '0;
          load_unit  <= 1'b0;
          load_plane <= load_plane + 2'd1;
        end else begin
          load_pending <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_start) begin
      next_base   <= field ? {load_row[1:0], 3'b000} + {4'd0, load_unit} : {load_row, 2'b00};
      next_stride <= field;
      next_plane  <= load_plane;
    end
  end

  // PAIR BUFFER READS
  always_comb begin
    logic [1:0] column;
    logic [3:0] block;
    column = load_requests[2:1];
    block  = {load_in_macroblock[1], column[1], load_in_macroblock[0], column[0]};
    pair_read        = loading && (load_requests <= load_last_word);
    pair_read_buffer = turn;
    if (load_luma) begin
      pair_read_address = 8'(48 * int'(load_macroblock) + 2 * int'(block) + int'(load_requests[0]));
    end else begin
      pair_read_address = 8'(48 * int'(load_macroblock) + 32 + 8 * (int'(load_plane) - 1)
                             + 4 * int'(load_in_macroblock[0]) + 2 * int'(column[0]) + int'(load_requests[0]));
    end
  end

  // ABOVE READS
  assign above_read         = (state == S_ABOVE_LOAD) && (request_count < 4'd4);
  assign above_read_plane   = plane;
  assign above_read_address = {pair_record.pair_x, request_count[1:0]};

  // READ RETURNS
  // A request decided in cycle d is in the wrapper in d+1, so its data returns in d+3.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_return  <= '0;
      above_return <= '0;
      return_count <= '0;
    end else if (pipeline_clear) begin
      pair_return  <= '0;
      above_return <= '0;
      return_count <= '0;
    end else begin
      pair_return  <= {pair_return[1:0], pair_read};
      above_return <= {above_return[1:0], above_read & above_grant};
      if (state == S_ABOVE_LOAD) begin
        if (above_return[2]) begin
          return_count <= return_count + 4'd1;
        end
      end else begin
        return_count <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    pair_return_word  <= {pair_return_word[1:0], load_requests[2:0]};
    above_return_word <= {above_return_word[1:0], request_count[1:0]};
  end

  assign load_q        = pair_return[2];
  assign load_q_column = pair_return_word[2][2:1];
  assign load_q_half   = pair_return_word[2][0];
  assign load_q_data   = pair_read_data;

  always_comb begin
    load_a      = above_return[2];
    load_a_luma = (plane == 2'd0);
    load_a_word = above_return_word[2];
    if (plane == 2'd0) begin
      load_a_data = above_read_data[3:0];
    end else if (plane == 2'd1) begin
      load_a_data = {192'd0, above_read_data[4]};
    end else begin
      load_a_data = {192'd0, above_read_data[5]};
    end
  end

  // LEFT TILE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      left_active <= 1'b0;
      left_count  <= '0;
    end else if (pipeline_clear) begin
      left_active <= 1'b0;
      left_count  <= '0;
    end else if (load_start && pair_record.pair_x != 7'd0) begin
      left_active <= 1'b1;
      left_count  <= '0;
    end else if (left_active) begin
      left_count <= left_count + 2'd1;
      if (left_count == 2'd3) begin
        left_active <= 1'b0;
      end
    end
  end

  assign left_read_plane = load_plane;
  assign left_read_row   = next_base + (next_stride ? {2'b00, left_count, 1'b0} : {3'b000, left_count});
  assign load_l          = left_active;
  assign load_l_row      = left_count;
  assign load_l_data     = left_read_data;

  // WRITE-BACK OF THE LEFT TILE
  // The left pair's staging words take their final columns once this block row's left edge is done.
  assign writeback_start = (state == S_DRAIN) && !slot_issue.valid && (pair_record.pair_x != 7'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writeback_active <= 1'b0;
      writeback_count  <= '0;
    end else if (pipeline_clear) begin
      writeback_active <= 1'b0;
      writeback_count  <= '0;
    end else if (writeback_start) begin
      writeback_active <= 1'b1;
      writeback_count  <= '0;
    end else if (writeback_active) begin
      writeback_count <= writeback_count + 2'd1;
      if (writeback_count == 2'd3) begin
        writeback_active <= 1'b0;
      end
    end
  end

  assign writeback_picture_row = current_base + (current_stride ? {2'b00, writeback_count, 1'b0} : {3'b000, writeback_count});
  assign left_row              = writeback_count;
  assign writeback_write       = writeback_active;
  assign writeback_buffer      = ~turn;
  assign writeback_plane       = plane;
  assign writeback_row         = writeback_picture_row;

  always_comb begin
    if (luma) begin
      writeback_address    = {2'b00, writeback_picture_row, 1'b1};
      writeback_write_data = {left_data, 32'd0};
      writeback_mask       = {32'hFFFF_FFFF, 32'd0};
    end else begin
      writeback_address    = 8'd64 + {3'b000, plane[1], writeback_picture_row[3:0]};
      writeback_write_data = {left_data[31:16], 48'd0};
      writeback_mask       = {16'hFFFF, 48'd0};
    end
  end

  // FLUSH ENGINE
  // Final block rows go to this pair's staging words, the above rows to the words after them.
  assign flush_start_rows  = advance && previous_valid;
  assign flush_start_above = (state == S_ABOVE_FLUSH) && !flush_active && !in_flight;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_active <= 1'b0;
      flush_count  <= '0;
    end else if (pipeline_clear) begin
      flush_active <= 1'b0;
      flush_count  <= '0;
    end else if (flush_start_rows || flush_start_above) begin
      flush_active <= 1'b1;
      flush_count  <= '0;
    end else if (flush_active) begin
      flush_count <= flush_count + 4'd1;
      if (flush_count == flush_last) begin
        flush_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (flush_start_rows) begin
      flush_above  <= 1'b0;
      flush_plane  <= previous_plane;
      flush_base   <= previous_base;
      flush_stride <= previous_stride;
    end else if (flush_start_above) begin
      flush_above <= 1'b1;
      flush_plane <= plane;
    end
  end

  always_comb begin
    logic [1:0] flush_line;
    if (flush_above) begin
      flush_last = (flush_plane == 2'd0) ? 4'd11 : 4'd1;
    end else begin
      flush_last = (flush_plane == 2'd0) ? 4'd7 : 4'd3;
    end
    flush_line = (flush_plane == 2'd0) ? flush_count[2:1] : flush_count[1:0];
    flush_picture_row = flush_base + (flush_stride ? {2'b00, flush_line, 1'b0} : {3'b000, flush_line});
    flush_row    = flush_line;
    flush_half   = (flush_plane == 2'd0) ? flush_count[0] : 1'b0;
    above_row    = (flush_plane == 2'd0) ? 3'(flush_count[3:1] + 3'd2) : {2'b11, flush_count[0]};
    above_half   = (flush_plane == 2'd0) ? flush_count[0] : 1'b0;
    flush_write  = flush_active;
    flush_buffer = turn;
    flush_mask   = '1;
    if (flush_above) begin
      flush_write_data = above_data;
      if (flush_plane == 2'd0) begin
        flush_address = 8'd96 + {4'd0, flush_count};
      end else begin
        flush_address = 8'd108 + {6'd0, flush_plane[1], flush_count[0]};
      end
    end else begin
      flush_write_data = flush_data;
      if (flush_plane == 2'd0) begin
        flush_address = {2'b00, flush_picture_row, flush_count[0]};
      end else begin
        flush_address = 8'd64 + {3'b000, flush_plane[1], flush_picture_row[3:0]};
      end
    end
    left_write       = flush_active && !flush_above && (flush_plane != 2'd0 || !flush_count[0]);
    left_write_plane = flush_plane;
    left_write_row   = flush_picture_row;
    left_write_data  = (flush_plane == 2'd0) ? flush_left_luma : {flush_left_chroma, 16'd0};
  end

  // PAIR HAND-OFF
  assign handoff        = (state == S_PAIR_END) && !flush_active && !writeback_active && !in_flight && writer_ready;
  assign handoff_buffer = turn;
  assign edges_release  = handoff;
  assign edge_read_bank = turn;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_free <= 2'b11;
    end else if (pipeline_clear) begin
      buffer_free <= 2'b11;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (recon_pair_done && recon_buffer == 1'(b)) begin
          buffer_free[b] <= 1'b0;
        end else if (handoff && turn == 1'(b)) begin
          buffer_free[b] <= 1'b1;
        end
      end
    end
  end

  assign idle = (state == S_IDLE) && !flush_active && !writeback_active && !in_flight;

endmodule
