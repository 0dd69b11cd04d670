module wfu
  import wfu_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fab_clk,
  input  logic         fab_rst_n,
  input  logic         ing_valid,
  output logic         ing_ready,
  input  logic [127:0] ing_data,
  input  logic [3:0]   ing_patch,
  input  logic [7:0]   ing_round,
  input  logic         ing_last,
  output logic         cor_valid,
  input  logic         cor_ready,
  output logic [63:0]  cor_data,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic         irq,
  input  logic         scan_en,
  // scan chains are stitched in the layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [16:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [16:0]  scan_out
);

  logic core_reset;

  // control
  logic                   ctrl_enable;
  logic [NUM_PATCHES-1:0] ctrl_patch_enable;
  logic                   event_overflow;
  logic                   event_tag_error;
  logic                   event_sequence_error;
  logic                   event_window;
  logic [NUM_ENGINES-1:0] status_engine_busy;
  logic [NUM_PATCHES-1:0] status_stream_open;
  logic                   status_ingest_holding;

  // ingest to banks and scheduler
  logic                   write_valid;
  logic [2:0]             write_bank;
  logic [7:0]             write_address;
  logic [DETECTORS-1:0]   write_data;
  logic                   store_valid;
  logic [2:0]             store_patch;
  logic                   store_first;
  logic                   store_last;
  logic [3:0]             store_slot;
  logic [NUM_PATCHES-1:0] windows_dispatched;
  logic [NUM_ENGINES-1:0]      release_valid;
  logic [NUM_ENGINES-1:0][2:0] release_patch;
  logic [NUM_ENGINES-1:0][3:0] release_source_start;
  logic [NUM_ENGINES-1:0][2:0] release_source_count;
  logic [NUM_ENGINES-1:0][3:0] release_other_start;
  logic [NUM_ENGINES-1:0][2:0] release_other_count;

  // syndrome banks
  logic [NUM_SYNDROME_BANKS-1:0]                syndrome_valid;
  logic [NUM_SYNDROME_BANKS-1:0]                syndrome_write;
  logic [NUM_SYNDROME_BANKS-1:0][7:0]           syndrome_address;
  logic [NUM_SYNDROME_BANKS-1:0][DETECTORS-1:0] syndrome_read_data;

  // boundary banks
  logic [NUM_BOUNDARY_BANKS-1:0]       boundary_valid;
  logic [NUM_BOUNDARY_BANKS-1:0]       boundary_write;
  logic [NUM_BOUNDARY_BANKS-1:0][7:0]  boundary_address;
  logic [NUM_BOUNDARY_BANKS-1:0][31:0] boundary_data;
  logic [NUM_BOUNDARY_BANKS-1:0][31:0] boundary_read_data_bank;

  // engines
  logic [NUM_ENGINES-1:0]                 dispatch_valid;
  dispatch_t                              dispatch;
  logic [NUM_ENGINES-1:0]                 engine_idle;
  logic [NUM_ENGINES-1:0]                 rows_done;
  logic [NUM_ENGINES-1:0]                 seeds_done;
  logic [NUM_ENGINES-1:0]                 window_done;
  window_done_t [NUM_ENGINES-1:0]         done_info;
  logic [NUM_ENGINES-1:0][4:0]            export_left_count;
  logic [NUM_ENGINES-1:0][4:0]            export_right_count;
  logic [NUM_ENGINES-1:0][5:0]            record_count;
  logic [NUM_ENGINES-1:0]                 row_request_valid;
  logic [NUM_ENGINES-1:0][2:0]            row_request_bank;
  logic [NUM_ENGINES-1:0][7:0]            row_request_address;
  logic [NUM_ENGINES-1:0]                 row_request_ready;
  logic [NUM_ENGINES-1:0]                 row_valid;
  logic [NUM_ENGINES-1:0][DETECTORS-1:0]  row_data;
  logic [NUM_ENGINES-1:0]                 boundary_request_valid;
  logic [NUM_ENGINES-1:0]                 boundary_request_write;
  logic [NUM_ENGINES-1:0][1:0]            boundary_request_bank;
  logic [NUM_ENGINES-1:0][7:0]            boundary_request_address;
  logic [NUM_ENGINES-1:0][31:0]           boundary_request_data;
  logic [NUM_ENGINES-1:0]                 boundary_request_ready;
  logic [NUM_ENGINES-1:0]                 boundary_read_valid;
  logic [NUM_ENGINES-1:0][31:0]           boundary_read_data;
  logic [NUM_ENGINES-1:0]                 record_write;
  logic [NUM_ENGINES-1:0][7:0]            record_address;
  logic [NUM_ENGINES-1:0][63:0]           record_data;

  // matching banks and commit
  logic [NUM_ENGINES-1:0][RECORD_SLOTS-1:0] slot_free;
  logic                                     reserve_valid;
  logic [1:0]                               reserve_engine;
  logic [5:0]                               reserve_sequence;
  logic [NUM_ENGINES-1:0]                   commit_read_valid;
  logic [7:0]                               commit_read_address;
  logic [NUM_ENGINES-1:0]                   commit_read_grant;
  logic [NUM_ENGINES-1:0][63:0]             commit_read_data;

  assign scan_out = '0;

  wfu_reset_sync u_core_reset_sync (
    .clk           (core_clk),
    .reset_n_async (core_rst_n),
    .reset         (core_reset)
  );

  wfu_control u_control (
    .fab_clk               (fab_clk),
    .fab_rst_n             (fab_rst_n),
    .core_clk              (core_clk),
    .core_reset            (core_reset),
    .ahb_hsel              (ahb_hsel),
    .ahb_haddr             (ahb_haddr),
    .ahb_htrans            (ahb_htrans),
    .ahb_hwrite            (ahb_hwrite),
    .ahb_hsize             (ahb_hsize),
    .ahb_hwdata            (ahb_hwdata),
    .ahb_hready            (ahb_hready),
    .ahb_hrdata            (ahb_hrdata),
    .ahb_hreadyout         (ahb_hreadyout),
    .ahb_hresp             (ahb_hresp),
    .irq                   (irq),
    .ctrl_enable           (ctrl_enable),
    .ctrl_patch_enable     (ctrl_patch_enable),
    .event_overflow        (event_overflow),
    .event_tag_error       (event_tag_error),
    .event_sequence_error  (event_sequence_error),
    .event_window          (event_window),
    .status_engine_busy    (status_engine_busy),
    .status_stream_open    (status_stream_open),
    .status_ingest_holding (status_ingest_holding)
  );

  wfu_ingest u_ingest (
    .clk                  (core_clk),
    .reset                (core_reset),
    .ing_valid            (ing_valid),
    .ing_ready            (ing_ready),
    .ing_data             (ing_data),
    .ing_patch            (ing_patch),
    .ing_round            (ing_round),
    .ing_last             (ing_last),
    .patch_enable         (ctrl_patch_enable),
    .event_tag_error      (event_tag_error),
    .event_sequence_error (event_sequence_error),
    .stream_open          (status_stream_open),
    .holding              (status_ingest_holding),
    .write_valid          (write_valid),
    .write_bank           (write_bank),
    .write_address        (write_address),
    .write_data           (write_data),
    .store_valid          (store_valid),
    .store_patch          (store_patch),
    .store_first          (store_first),
    .store_last           (store_last),
    .store_slot           (store_slot),
    .windows_dispatched   (windows_dispatched),
    .release_valid        (release_valid),
    .release_patch        (release_patch),
    .release_source_start (release_source_start),
    .release_source_count (release_source_count),
    .release_other_start  (release_other_start),
    .release_other_count  (release_other_count)
  );

  wfu_xbar u_xbar (
    .clk             (core_clk),
    .reset           (core_reset),
    .write_valid     (write_valid),
    .write_bank      (write_bank),
    .write_address   (write_address),
    .request_valid   (row_request_valid),
    .request_bank    (row_request_bank),
    .request_address (row_request_address),
    .request_ready   (row_request_ready),
    .row_valid       (row_valid),
    .row_data        (row_data),
    .bank_valid      (syndrome_valid),
    .bank_write      (syndrome_write),
    .bank_address    (syndrome_address),
    .bank_read_data  (syndrome_read_data)
  );

  for (genvar b = 0; b < NUM_SYNDROME_BANKS; b++) begin : g_syndrome
    wfu_syndrome_bank u_bank (
      .clk             (core_clk),
      .reset           (core_reset),
      .request_valid   (syndrome_valid[b]),
      .request_write   (syndrome_write[b]),
      .request_address (syndrome_address[b]),
      .write_data      (write_data),
      .read_data       (syndrome_read_data[b])
    );
  end

  wfu_boundary_xbar u_boundary_xbar (
    .clk             (core_clk),
    .reset           (core_reset),
    .request_valid   (boundary_request_valid),
    .request_write   (boundary_request_write),
    .request_bank    (boundary_request_bank),
    .request_address (boundary_request_address),
    .request_data    (boundary_request_data),
    .request_ready   (boundary_request_ready),
    .read_valid      (boundary_read_valid),
    .read_data       (boundary_read_data),
    .bank_valid      (boundary_valid),
    .bank_write      (boundary_write),
    .bank_address    (boundary_address),
    .bank_data       (boundary_data),
    .bank_read_data  (boundary_read_data_bank)
  );

  for (genvar b = 0; b < NUM_BOUNDARY_BANKS; b++) begin : g_boundary
    wfu_boundary_bank u_bank (
      .clk             (core_clk),
      .reset           (core_reset),
      .request_valid   (boundary_valid[b]),
      .request_write   (boundary_write[b]),
      .request_address (boundary_address[b]),
      .request_data    (boundary_data[b]),
      .read_data       (boundary_read_data_bank[b])
    );
  end

  wfu_sched u_sched (
    .clk                  (core_clk),
    .reset                (core_reset),
    .ctrl_enable          (ctrl_enable),
    .store_valid          (store_valid),
    .store_patch          (store_patch),
    .store_first          (store_first),
    .store_last           (store_last),
    .store_slot           (store_slot),
    .windows_dispatched   (windows_dispatched),
    .release_valid        (release_valid),
    .release_patch        (release_patch),
    .release_source_start (release_source_start),
    .release_source_count (release_source_count),
    .release_other_start  (release_other_start),
    .release_other_count  (release_other_count),
    .engine_idle          (engine_idle),
    .rows_done            (rows_done),
    .seeds_done           (seeds_done),
    .window_done          (window_done),
    .export_left_count    (export_left_count),
    .export_right_count   (export_right_count),
    .dispatch_valid       (dispatch_valid),
    .dispatch             (dispatch),
    .slot_free            (slot_free),
    .reserve_valid        (reserve_valid),
    .reserve_engine       (reserve_engine),
    .reserve_sequence     (reserve_sequence),
    .engine_busy          (status_engine_busy)
  );

  for (genvar e = 0; e < NUM_ENGINES; e++) begin : g_engine
    wfu_engine #(.ENGINE_ID(e)) u_engine (
      .clk                      (core_clk),
      .reset                    (core_reset),
      .scan_en                  (scan_en),
      .dispatch_valid           (dispatch_valid[e]),
      .dispatch                 (dispatch),
      .idle                     (engine_idle[e]),
      .rows_done                (rows_done[e]),
      .seeds_done               (seeds_done[e]),
      .window_done              (window_done[e]),
      .done_info                (done_info[e]),
      .row_request_valid        (row_request_valid[e]),
      .row_request_bank         (row_request_bank[e]),
      .row_request_address      (row_request_address[e]),
      .row_request_ready        (row_request_ready[e]),
      .row_valid                (row_valid[e]),
      .row_data                 ({16'b0, row_data[e]}),
      .boundary_request_valid   (boundary_request_valid[e]),
      .boundary_request_write   (boundary_request_write[e]),
      .boundary_request_bank    (boundary_request_bank[e]),
      .boundary_request_address (boundary_request_address[e]),
      .boundary_request_data    (boundary_request_data[e]),
      .boundary_request_ready   (boundary_request_ready[e]),
      .boundary_read_valid      (boundary_read_valid[e]),
      .boundary_read_data       (boundary_read_data[e]),
      .record_write             (record_write[e]),
      .record_address           (record_address[e]),
      .record_data              (record_data[e])
    );

    assign export_left_count[e] = done_info[e].export_left_count;
    assign export_right_count[e] = done_info[e].export_right_count;
    assign record_count[e] = done_info[e].record_count;
  end

  for (genvar e = 0; e < NUM_ENGINES; e++) begin : g_match
    wfu_match_bank u_bank (
      .clk           (core_clk),
      .reset         (core_reset),
      .write_valid   (record_write[e]),
      .write_address (record_address[e]),
      .write_data    (record_data[e]),
      .read_valid    (commit_read_valid[e]),
      .read_address  (commit_read_address),
      .read_grant    (commit_read_grant[e]),
      .read_data     (commit_read_data[e])
    );
  end

  wfu_commit u_commit (
    .clk              (core_clk),
    .reset            (core_reset),
    .reserve_valid    (reserve_valid),
    .reserve_engine   (reserve_engine),
    .reserve_slot     (dispatch.record_slot),
    .reserve_patch    (dispatch.patch),
    .reserve_sequence (reserve_sequence),
    .window_done      (window_done),
    .record_count     (record_count),
    .slot_free        (slot_free),
    .read_valid       (commit_read_valid),
    .read_address     (commit_read_address),
    .read_grant       (commit_read_grant),
    .read_data        (commit_read_data),
    .cor_valid        (cor_valid),
    .cor_ready        (cor_ready),
    .cor_data         (cor_data),
    .event_window     (event_window),
    .event_overflow   (event_overflow)
  );

endmodule
