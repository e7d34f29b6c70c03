// Filter cluster: pair buffers, edge filtering, staging and the reference writer.
module dbf_filter
  import dbf_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,

  // PAIR BUFFER WRITE PORT
  input  logic         recon_write,
  input  logic         recon_buffer,
  input  logic [6:0]   recon_address,
  input  logic [63:0]  recon_data,
  input  logic         recon_pair_done,
  output logic [1:0]   buffer_free,

  // EDGE TABLE AND PAIR RECORD
  input  logic [1:0]   edges_ready,
  output logic         edges_release,
  output logic         edge_read_bank,
  output logic [6:0]   edge_read_index,
  input  logic [11:0]  edge_read_bs,
  input  pair_record_t pair_record,

  // CONTROL AND STATUS
  input  logic         pipeline_clear,
  output logic [15:0]  pair_count,
  output logic         filter_idle,

  // REFERENCE PORT
  output logic         ref_valid,
  input  logic         ref_ready,
  output logic [31:0]  ref_addr,
  output logic [63:0]  ref_data
);

  // SCHEDULE TO MEMORIES
  logic                      pair_read;
  logic                      pair_read_buffer;
  logic [7:0]                pair_read_address;
  logic [1:0][63:0]          pair_memory_data;
  logic                      above_read;
  logic [1:0]                above_read_plane;
  logic [8:0]                above_read_address;
  logic                      above_grant;
  logic [5:0][63:0]          above_memory_data;
  logic                      flush_write;
  logic                      flush_buffer;
  logic [7:0]                flush_address;
  logic [63:0]               flush_write_data;
  logic [63:0]               flush_mask;
  logic                      writeback_write;
  logic                      writeback_buffer;
  logic [7:0]                writeback_address;
  logic [63:0]               writeback_write_data;
  logic [63:0]               writeback_mask;
  logic [1:0]                writeback_plane;
  logic [4:0]                writeback_row;
  logic [1:0][63:0]          staging_memory_data;

  // SCHEDULE TO WRITER
  logic                      writer_ready;
  logic                      handoff;
  logic                      handoff_buffer;
  logic                      staging_read;
  logic                      staging_read_buffer;
  logic [7:0]                staging_read_address;
  logic                      staging_grant;
  logic                      above_write;
  logic [2:0]                above_write_macro;
  logic [8:0]                above_write_address;
  logic [63:0]               above_write_data;
  logic                      schedule_idle;
  logic                      writer_idle;

  // LEFT COLUMN STORE
  logic                      left_write;
  logic [1:0]                left_write_plane;
  logic [4:0]                left_write_row;
  logic [31:0]               left_write_data;
  logic [1:0]                left_read_plane;
  logic [4:0]                left_read_row;
  logic [31:0]               left_read_data;

  // WINDOW
  logic                      load_q;
  logic [1:0]                load_q_column;
  logic                      load_q_half;
  logic [63:0]               load_q_data;
  logic                      load_l;
  logic [1:0]                load_l_row;
  logic [31:0]               load_l_data;
  logic                      load_a;
  logic                      load_a_luma;
  logic [1:0]                load_a_word;
  logic [3:0][63:0]          load_a_data;
  logic                      advance;
  logic                      advance_load;
  logic                      gather_vertical;
  logic [1:0]                gather_edge;
  logic [1:0]                gather_p_mode;
  logic [1:0]                gather_q_mode;
  logic [LANES-1:0][2:0]     gather_index;
  logic [LANES-1:0][3:0][7:0] gather_p;
  logic [LANES-1:0][3:0][7:0] gather_q;
  logic                      scatter_vertical;
  logic [1:0]                scatter_edge;
  logic [1:0]                scatter_p_mode;
  logic [1:0]                scatter_q_mode;
  logic                      scatter_chroma;
  logic [LANES-1:0]          scatter_valid;
  logic [LANES-1:0][2:0]     scatter_index;
  logic [LANES-1:0][2:0][7:0] scatter_p;
  logic [LANES-1:0][2:0][7:0] scatter_q;
  logic [1:0]                flush_row;
  logic                      flush_half;
  logic [63:0]               flush_data;
  logic [31:0]               flush_left_luma;
  logic [15:0]               flush_left_chroma;
  logic [1:0]                left_row;
  logic [31:0]               left_data;
  logic [2:0]                above_row;
  logic                      above_half;
  logic [63:0]               above_data;

  // LANES
  logic [LANES-1:0]          line_valid;
  logic                      line_chroma;
  logic [LANES-1:0][2:0]     line_bs;
  logic [LANES-1:0][5:0]     line_qp_p;
  logic [5:0]                line_qp_q;
  logic [4:0]                line_alpha_offset;
  logic [4:0]                line_beta_offset;

  // SRAM INPUT REGISTERS
  logic [1:0]                pair_enable;
  logic [1:0]                pair_write;
  logic [1:0][7:0]           pair_address;
  logic [63:0]               pair_data;
  logic [1:0]                staging_enable;
  logic [1:0]                staging_write;
  logic [1:0][7:0]           staging_address;
  logic [1:0][63:0]          staging_data;
  logic [1:0][63:0]          staging_mask;
  logic [5:0]                above_enable;
  logic [5:0]                above_write_enable;
  logic [5:0][8:0]           above_address;
  logic [63:0]               above_data_in;
  logic [5:0]                above_read_needed;
  logic                      above_conflict;

  // UNITS
  dbf_schedule #(.LANES(LANES)) u_schedule (
    .clk                  (clk),
    .rst_n                (rst_n),
    .pipeline_clear       (pipeline_clear),
    .recon_pair_done      (recon_pair_done),
    .recon_buffer         (recon_buffer),
    .buffer_free          (buffer_free),
    .pair_read            (pair_read),
    .pair_read_buffer     (pair_read_buffer),
    .pair_read_address    (pair_read_address),
    .pair_read_data       (pair_memory_data[pair_read_buffer]),
    .edges_ready          (edges_ready),
    .edges_release        (edges_release),
    .edge_read_bank       (edge_read_bank),
    .edge_read_index      (edge_read_index),
    .edge_read_bs         (edge_read_bs),
    .pair_record          (pair_record),
    .above_read           (above_read),
    .above_read_plane     (above_read_plane),
    .above_read_address   (above_read_address),
    .above_grant          (above_grant),
    .above_read_data      (above_memory_data),
    .flush_write          (flush_write),
    .flush_buffer         (flush_buffer),
    .flush_address        (flush_address),
    .flush_write_data     (flush_write_data),
    .flush_mask           (flush_mask),
    .writeback_write      (writeback_write),
    .writeback_buffer     (writeback_buffer),
    .writeback_address    (writeback_address),
    .writeback_write_data (writeback_write_data),
    .writeback_mask       (writeback_mask),
    .writeback_plane      (writeback_plane),
    .writeback_row        (writeback_row),
    .writer_ready         (writer_ready),
    .handoff              (handoff),
    .handoff_buffer       (handoff_buffer),
    .left_write           (left_write),
    .left_write_plane     (left_write_plane),
    .left_write_row       (left_write_row),
    .left_write_data      (left_write_data),
    .left_read_plane      (left_read_plane),
    .left_read_row        (left_read_row),
    .left_read_data       (left_read_data),
    .load_q               (load_q),
    .load_q_column        (load_q_column),
    .load_q_half          (load_q_half),
    .load_q_data          (load_q_data),
    .load_l               (load_l),
    .load_l_row           (load_l_row),
    .load_l_data          (load_l_data),
    .load_a               (load_a),
    .load_a_luma          (load_a_luma),
    .load_a_word          (load_a_word),
    .load_a_data          (load_a_data),
    .advance              (advance),
    .advance_load         (advance_load),
    .gather_vertical      (gather_vertical),
    .gather_edge          (gather_edge),
    .gather_p_mode        (gather_p_mode),
    .gather_q_mode        (gather_q_mode),
    .gather_index         (gather_index),
    .scatter_vertical     (scatter_vertical),
    .scatter_edge         (scatter_edge),
    .scatter_p_mode       (scatter_p_mode),
    .scatter_q_mode       (scatter_q_mode),
    .scatter_chroma       (scatter_chroma),
    .scatter_index        (scatter_index),
    .flush_row            (flush_row),
    .flush_half           (flush_half),
    .flush_data           (flush_data),
    .flush_left_luma      (flush_left_luma),
    .flush_left_chroma    (flush_left_chroma),
    .left_row             (left_row),
    .left_data            (left_data),
    .above_row            (above_row),
    .above_half           (above_half),
    .above_data           (above_data),
    .line_valid           (line_valid),
    .line_chroma          (line_chroma),
    .line_bs              (line_bs),
    .line_qp_p            (line_qp_p),
    .line_qp_q            (line_qp_q),
    .line_alpha_offset    (line_alpha_offset),
    .line_beta_offset     (line_beta_offset),
    .idle                 (schedule_idle)
  );

  dbf_transpose #(.LANES(LANES)) u_transpose (
    .clk               (clk),
    .scan_en           (scan_en),
    .load_q            (load_q),
    .load_q_column     (load_q_column),
    .load_q_half       (load_q_half),
    .load_q_data       (load_q_data),
    .load_l            (load_l),
    .load_l_row        (load_l_row),
    .load_l_data       (load_l_data),
    .load_a            (load_a),
    .load_a_luma       (load_a_luma),
    .load_a_word       (load_a_word),
    .load_a_data       (load_a_data),
    .advance           (advance),
    .advance_load      (advance_load),
    .gather_vertical   (gather_vertical),
    .gather_edge       (gather_edge),
    .gather_p_mode     (gather_p_mode),
    .gather_q_mode     (gather_q_mode),
    .gather_index      (gather_index),
    .gather_p          (gather_p),
    .gather_q          (gather_q),
    .scatter_vertical  (scatter_vertical),
    .scatter_edge      (scatter_edge),
    .scatter_p_mode    (scatter_p_mode),
    .scatter_q_mode    (scatter_q_mode),
    .scatter_chroma    (scatter_chroma),
    .scatter_valid     (scatter_valid),
    .scatter_index     (scatter_index),
    .scatter_p         (scatter_p),
    .scatter_q         (scatter_q),
    .flush_row         (flush_row),
    .flush_half        (flush_half),
    .flush_data        (flush_data),
    .flush_left_luma   (flush_left_luma),
    .flush_left_chroma (flush_left_chroma),
    .left_row          (left_row),
    .left_data         (left_data),
    .above_row         (above_row),
    .above_half        (above_half),
    .above_data        (above_data)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    dbf_lane u_lane (
      .clk          (clk),
      .rst_n        (rst_n),
      .line_valid   (line_valid[lane]),
      .chroma       (line_chroma),
      .bs           (line_bs[lane]),
      .qp_p         (line_qp_p[lane]),
      .qp_q         (line_qp_q),
      .alpha_offset (line_alpha_offset),
      .beta_offset  (line_beta_offset),
      .p            (gather_p[lane]),
      .q            (gather_q[lane]),
      .result_valid (scatter_valid[lane]),
      .p_result     (scatter_p[lane]),
      .q_result     (scatter_q[lane])
    );
  end

  dbf_left_column u_left_column (
    .clk         (clk),
    .scan_en     (scan_en),
    .write       (left_write),
    .write_plane (left_write_plane),
    .write_row   (left_write_row),
    .write_data  (left_write_data),
    .read_plane  (left_read_plane),
    .read_row    (left_read_row),
    .read_data   (left_read_data)
  );

  dbf_writer u_writer (
    .clk                  (clk),
    .rst_n                (rst_n),
    .pipeline_clear       (pipeline_clear),
    .handoff              (handoff),
    .handoff_buffer       (handoff_buffer),
    .pair_record          (pair_record),
    .writer_ready         (writer_ready),
    .writeback_write      (writeback_write),
    .writeback_plane      (writeback_plane),
    .writeback_row        (writeback_row),
    .staging_read         (staging_read),
    .staging_read_buffer  (staging_read_buffer),
    .staging_read_address (staging_read_address),
    .staging_grant        (staging_grant),
    .staging_read_data    (staging_memory_data),
    .above_write          (above_write),
    .above_write_macro    (above_write_macro),
    .above_write_address  (above_write_address),
    .above_write_data     (above_write_data),
    .ref_valid            (ref_valid),
    .ref_ready            (ref_ready),
    .ref_addr             (ref_addr),
    .ref_data             (ref_data),
    .pair_count           (pair_count),
    .idle                 (writer_idle)
  );

  assign filter_idle = schedule_idle && writer_idle && (buffer_free == 2'b11);

  // PAIR BUFFER PORTS
  // The front writes only a free buffer and the filter reads only a full one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_enable <= '0;
      pair_write  <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        pair_enable[b] <= (recon_write && recon_buffer == 1'(b)) || (pair_read && pair_read_buffer == 1'(b));
        pair_write[b]  <= recon_write && recon_buffer == 1'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (recon_write && recon_buffer == 1'(b)) begin
        pair_address[b] <= {1'b0, recon_address};
      end else begin
        pair_address[b] <= pair_read_address;
      end
    end
    pair_data <= recon_data;
  end

  for (genvar b = 0; b < 2; b++) begin : g_pair_buffer
    dbf_sram_256x64 u_memory (
      .clk        (clk),
      .test_mode  (test_mode),
      .enable     (pair_enable[b]),
      .write      (pair_write[b]),
      .address    (pair_address[b]),
      .write_data (pair_data),
      .write_mask ('1),
      .read_data  (pair_memory_data[b])
    );
  end

  // STAGING PORTS
  // Flushes and write-backs go first, and the writer retries its read.
  assign staging_grant = !(writeback_write && writeback_buffer == staging_read_buffer)
                       && !(flush_write && flush_buffer == staging_read_buffer);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staging_enable <= '0;
      staging_write  <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        staging_enable[b] <= (flush_write && flush_buffer == 1'(b))
                           || (writeback_write && writeback_buffer == 1'(b))
                           || (staging_read && staging_grant && staging_read_buffer == 1'(b));
        staging_write[b]  <= (flush_write && flush_buffer == 1'(b))
                           || (writeback_write && writeback_buffer == 1'(b));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (flush_write && flush_buffer == 1'(b)) begin
        staging_address[b] <= flush_address;
        staging_data[b]    <= flush_write_data;
        staging_mask[b]    <= flush_mask;
      end else if (writeback_write && writeback_buffer == 1'(b)) begin
        staging_address[b] <= writeback_address;
        staging_data[b]    <= writeback_write_data;
        staging_mask[b]    <= writeback_mask;
      end else begin
        staging_address[b] <= staging_read_address;
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_staging
    dbf_sram_256x64 u_memory (
      .clk        (clk),
      .test_mode  (test_mode),
      .enable     (staging_enable[b]),
      .write      (staging_write[b]),
      .address    (staging_address[b]),
      .write_data (staging_data[b]),
      .write_mask (staging_mask[b]),
      .read_data  (staging_memory_data[b])
    );
  end

  // ABOVE ROW PORTS
  // The writer's writes go first; the filter reads all macros of a plane together.
  always_comb begin
    for (int m = 0; m < 6; m++) begin
      if (m < 4) begin
        above_read_needed[m] = above_read && (above_read_plane == 2'd0);
      end else begin
        above_read_needed[m] = above_read && (above_read_plane == 2'(m - 3));
      end
    end
  end

  always_comb begin
    above_conflict = 1'b0;
    for (int m = 0; m < 6; m++) begin
      if (above_write && above_write_macro == 3'(m) && above_read_needed[m]) begin
        above_conflict = 1'b1;
      end
    end
  end

  assign above_grant = !above_conflict;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      above_enable       <= '0;
      above_write_enable <= '0;
    end else begin
      for (int m = 0; m < 6; m++) begin
        above_enable[m]       <= (above_write && above_write_macro == 3'(m)) || (above_read_needed[m] && above_grant);
        above_write_enable[m] <= above_write && above_write_macro == 3'(m);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 6; m++) begin
      if (above_write && above_write_macro == 3'(m)) begin
        above_address[m] <= above_write_address;
      end else begin
        above_address[m] <= above_read_address;
      end
    end
    above_data_in <= above_write_data;
  end

  for (genvar m = 0; m < 6; m++) begin : g_above
    dbf_sram_512x64 u_memory (
      .clk        (clk),
      .test_mode  (test_mode),
      .enable     (above_enable[m]),
      .write      (above_write_enable[m]),
      .address    (above_address[m]),
      .write_data (above_data_in),
      .write_mask ('1),
      .read_data  (above_memory_data[m])
    );
  end

endmodule
