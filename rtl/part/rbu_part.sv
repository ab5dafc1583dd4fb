// Bundle partition with 256 rays, their leaf bundles, two staging memories and one intersection datapath.
module rbu_part (
  input  logic                           clk,
  input  logic                           rst_n,

  // scan
  input  logic                           scan_en,
  input  logic                           test_mode,
  input  logic [rbu_pkg::PART_CHAINS-1:0] scan_in,
  output logic [rbu_pkg::PART_CHAINS-1:0] scan_out,

  // configuration copies
  input  logic                           cfg_progress,
  input  logic [15:0]                    cfg_flush_idle,

  // commands
  input  logic                           cmd_valid,
  input  logic                           cmd_load,
  input  logic [231:0]                   cmd_data,
  output logic                           cmd_credit,
  input  logic                           flush_req,

  // leaf fetch and fill
  output logic                           fetch_valid,
  output logic [23:0]                    fetch_leaf,
  input  logic                           fetch_ack,
  input  logic                           fill_valid,
  input  logic [63:0]                    fill_data,

  // hit records
  output logic                           hit_valid,
  output logic [72:0]                    hit_data,
  input  logic                           hit_credit,

  // status
  output logic                           idle,
  output logic [2:0]                     error_pulse,
  output logic                           test_done,
  output logic                           bundle_issued
);

  // RESET AND TEST
  // The reset is registered at the pin and once more for fanout. Clock gates open only in
  // scan shift, so capture cycles exercise their enables.
  logic reset_pin_n;
  logic reset_n;
  logic test_enable;

  always_ff @(posedge clk) begin
    reset_pin_n <= rst_n;
    reset_n <= reset_pin_n;
  end

  assign test_enable = scan_en;
  assign scan_out = '0;

  // INPUT REGISTERS
  logic         cmd_valid_q;
  logic         cmd_load_q;
  logic [231:0] cmd_data_q;
  logic         flush_req_q;
  logic         fetch_ack_q;
  logic         fill_valid_q;
  logic [63:0]  fill_data_q;
  logic         hit_credit_q;
  logic         cfg_progress_q;
  logic [15:0]  cfg_flush_idle_q;

  always_ff @(posedge clk) begin
    cmd_valid_q <= cmd_valid;
    cmd_load_q <= cmd_load;
    cmd_data_q <= cmd_data;
    flush_req_q <= flush_req;
    fetch_ack_q <= fetch_ack;
    fill_valid_q <= fill_valid;
    fill_data_q <= fill_data;
    hit_credit_q <= hit_credit;
    cfg_progress_q <= cfg_progress;
    cfg_flush_idle_q <= cfg_flush_idle;
  end

  // COMMAND QUEUE
  logic         head_valid;
  logic         head_load;
  logic [231:0] head_data;
  logic         head_new;
  logic         head_pop;
  logic [3:0]   queue_count;
  logic         ref_waiting;

  rbu_cmd_queue u_cmd_queue (
    .clk         (clk),
    .rst_n       (reset_n),
    .test_enable (test_enable),
    .in_valid    (cmd_valid_q),
    .in_load     (cmd_load_q),
    .in_data     (cmd_data_q),
    .head_valid  (head_valid),
    .head_load   (head_load),
    .head_data   (head_data),
    .head_new    (head_new),
    .pop         (head_pop),
    .count       (queue_count),
    .ref_waiting (ref_waiting)
  );

  // RAY INTAKE
  logic [7:0]   head_slot;
  logic         op_ready;
  logic         read_valid;
  logic         read_ended;
  logic         read_full;
  logic         op_load;
  logic         op_end;
  logic         ref_req;
  logic [23:0]  ref_leaf;
  logic [7:0]   ref_slot;
  logic         ref_ok;
  logic         ref_grant;
  logic         decide_ref;
  logic         ref_done;
  logic         flush_start;
  logic [3:0]   hit_free;
  logic         finish_empty;
  logic         load_ready;
  logic         load_write;
  logic [31:0]  load_distance;
  logic         ray_read;
  logic [7:0]   ray_slot;
  logic [191:0] ray_data;
  logic         marker_waiting;
  logic [2:0]   error;
  logic         intake_busy;

  rbu_ray_intake u_ray_intake (
    .clk           (clk),
    .rst_n         (reset_n),
    .head_valid    (head_valid),
    .head_load     (head_load),
    .head_data     (head_data),
    .head_pop      (head_pop),
    .queue_count   (queue_count),
    .flush_req     (flush_req_q),
    .head_slot     (head_slot),
    .op_ready      (op_ready),
    .read_valid    (read_valid),
    .read_ended    (read_ended),
    .read_full     (read_full),
    .op_load       (op_load),
    .op_end        (op_end),
    .ref_req       (ref_req),
    .ref_leaf      (ref_leaf),
    .ref_slot      (ref_slot),
    .ref_ok        (ref_ok),
    .ref_grant     (ref_grant),
    .decide_ref    (decide_ref),
    .ref_done      (ref_done),
    .flush_start   (flush_start),
    .hit_free      (hit_free),
    .finish_empty  (finish_empty),
    .load_ready    (load_ready),
    .load_write    (load_write),
    .load_distance (load_distance),
    .ray_read      (ray_read),
    .ray_slot      (ray_slot),
    .ray_data      (ray_data),
    .marker_waiting (marker_waiting),
    .error         (error),
    .busy          (intake_busy)
  );

  // RAY STATE
  logic       dec_next;
  logic       dec_valid;
  logic [7:0] dec_slot;
  logic       finish;
  logic       finish_marker;
  logic [7:0] finish_slot;
  logic       any_valid;

  rbu_ray_state u_ray_state (
    .clk           (clk),
    .rst_n         (reset_n),
    .test_enable   (test_enable),
    .dec_next      (dec_next),
    .dec_valid     (dec_valid),
    .dec_slot      (dec_slot),
    .head_slot     (head_slot),
    .head_new      (head_new),
    .op_ready      (op_ready),
    .read_valid    (read_valid),
    .read_ended    (read_ended),
    .read_full     (read_full),
    .op_load       (op_load),
    .op_inc        (ref_done),
    .op_end        (op_end),
    .finish        (finish),
    .finish_marker (finish_marker),
    .finish_slot   (finish_slot),
    .any_valid     (any_valid)
  );

  // BINNING
  logic        queue_room;
  logic        issue_alloc;
  logic [23:0] issue_leaf;
  logic [4:0]  issue_count;
  logic        issue_word_valid;
  logic [1:0]  issue_word_index;
  logic [31:0] issue_word;
  logic        issue_push;
  logic        bundle_any;
  logic        binning_busy;

  rbu_binning u_binning (
    .clk              (clk),
    .rst_n            (reset_n),
    .ref_req          (ref_req),
    .ref_leaf         (ref_leaf),
    .ref_slot         (ref_slot),
    .ref_ok           (ref_ok),
    .ref_ready        (op_ready),
    .ref_grant        (ref_grant),
    .decide_ref       (decide_ref),
    .ref_done         (ref_done),
    .flush_start      (flush_start),
    .ref_activity     ((cmd_valid_q & ~cmd_load_q) | ref_waiting),
    .flush_idle       (cfg_flush_idle_q),
    .queue_room       (queue_room),
    .issue_alloc      (issue_alloc),
    .issue_leaf       (issue_leaf),
    .issue_count      (issue_count),
    .issue_word_valid (issue_word_valid),
    .issue_word_index (issue_word_index),
    .issue_word       (issue_word),
    .issue_push       (issue_push),
    .bundle_any       (bundle_any),
    .busy             (binning_busy)
  );

  // ISSUE QUEUE
  logic        issue_empty;
  logic        bundle_waiting;
  logic [23:0] bundle_leaf;
  logic        bundle_fetched;
  logic [4:0]  bundle_count;
  logic [4:0]  bundle_triangles;
  logic [3:0]  bundle_entry;
  logic [7:0]  bundle_slot;
  logic        bundle_next;
  logic        bundle_release;

  rbu_issue_queue u_issue_queue (
    .clk            (clk),
    .rst_n          (reset_n),
    .test_enable    (test_enable),
    .alloc          (issue_alloc),
    .alloc_leaf     (issue_leaf),
    .alloc_count    (issue_count),
    .word_valid     (issue_word_valid),
    .word_index     (issue_word_index),
    .word_data      (issue_word),
    .push           (issue_push),
    .room           (queue_room),
    .empty          (issue_empty),
    .fetch_waiting  (bundle_waiting),
    .fetch_leaf     (bundle_leaf),
    .fetch_taken    (bundle_fetched),
    .read_count     (bundle_count),
    .read_triangles (bundle_triangles),
    .read_entry     (bundle_entry),
    .read_slot      (bundle_slot),
    .read_next      (bundle_next),
    .release_bundle (bundle_release)
  );

  // FETCH CONTROL
  logic        stage_read;
  logic        stage_buffer;
  logic [6:0]  stage_row;
  logic [63:0] stage_rdata0;
  logic [63:0] stage_rdata1;
  logic [1:0]  stage_ready;
  logic        fetch_busy;

  rbu_fetch_ctrl u_fetch_ctrl (
    .clk            (clk),
    .rst_n          (reset_n),
    .bundle_waiting (bundle_waiting),
    .bundle_leaf    (bundle_leaf),
    .bundle_fetched (bundle_fetched),
    .fetch_valid    (fetch_valid),
    .fetch_leaf     (fetch_leaf),
    .fetch_ack      (fetch_ack_q),
    .fill_valid     (fill_valid_q),
    .fill_data      (fill_data_q),
    .stage_read     (stage_read),
    .stage_buffer   (stage_buffer),
    .stage_row      (stage_row),
    .stage_rdata0   (stage_rdata0),
    .stage_rdata1   (stage_rdata1),
    .stage_ready    (stage_ready),
    .stage_release  (bundle_release),
    .busy           (fetch_busy)
  );

  // TEST SEQUENCER
  logic         start;
  logic [191:0] ray;
  logic [319:0] triangle;
  logic         done;
  logic [1:0]   reserve_test;
  logic         flight_read;
  logic [7:0]   flight_slot;
  logic         flight_first;
  logic         flight_last;
  logic         flight_progress;
  logic         seq_busy;

  rbu_test_seq u_test_seq (
    .clk              (clk),
    .rst_n            (reset_n),
    .test_enable      (test_enable),
    .stage_ready      (stage_ready),
    .bundle_count     (bundle_count),
    .bundle_triangles (bundle_triangles),
    .bundle_slot      (bundle_slot),
    .bundle_entry     (bundle_entry),
    .bundle_next      (bundle_next),
    .bundle_release   (bundle_release),
    .ray_read         (ray_read),
    .ray_slot         (ray_slot),
    .ray_data         (ray_data),
    .stage_read       (stage_read),
    .stage_buffer     (stage_buffer),
    .stage_row        (stage_row),
    .stage_rdata0     (stage_rdata0),
    .stage_rdata1     (stage_rdata1),
    .start            (start),
    .ray              (ray),
    .triangle         (triangle),
    .done             (done),
    .progress_enable  (cfg_progress_q),
    .hit_free         (hit_free),
    .keep_one         (marker_waiting),
    .reserve          (reserve_test),
    .flight_read      (flight_read),
    .flight_slot      (flight_slot),
    .flight_first     (flight_first),
    .flight_last      (flight_last),
    .flight_progress  (flight_progress),
    .busy             (seq_busy)
  );

  // INTERSECTION DATAPATH
  // The sequencer keeps the tag of every test in flight, so the datapath carries no tag.
  logic        hit;
  logic [31:0] distance;
  logic [31:0] triangle_id;

  rbu_isect #(
    .TAG_WIDTH (1)
  ) u_isect (
    .clk     (clk),
    .rst_n   (reset_n),
    .start   (start),
    .ray     (ray),
    .triangle (triangle),
    .tag_in  (1'b0),
    .done    (done),
    .hit     (hit),
    .t       (distance),
    .tri_id  (triangle_id),
    .tag_out ()
  );

  // CLOSEST-HIT UPDATE
  logic        record_valid;
  logic [72:0] record;
  logic [1:0]  release_count;
  logic        update_busy;

  rbu_hit_update u_hit_update (
    .clk             (clk),
    .rst_n           (reset_n),
    .done            (done),
    .hit             (hit),
    .distance        (distance),
    .triangle_id     (triangle_id),
    .flight_read     (flight_read),
    .flight_slot     (flight_slot),
    .flight_first    (flight_first),
    .flight_last     (flight_last),
    .flight_progress (flight_progress),
    .dec_next        (dec_next),
    .dec_valid       (dec_valid),
    .dec_slot        (dec_slot),
    .finish          (finish),
    .finish_slot     (finish_slot),
    .finish_empty    (finish_empty),
    .load_ready      (load_ready),
    .load_write      (load_write),
    .load_slot       (head_data[7:0]),
    .load_distance   (load_distance),
    .record_valid    (record_valid),
    .record          (record),
    .release_count   (release_count),
    .busy            (update_busy)
  );

  // HIT QUEUE
  logic hit_empty;

  rbu_hit_queue u_hit_queue (
    .clk             (clk),
    .rst_n           (reset_n),
    .test_enable     (test_enable),
    .push            (record_valid),
    .push_record     (record),
    .reserve_test    (reserve_test),
    .reserve_final   (finish_marker),
    .release_count   (release_count),
    .free            (hit_free),
    .credit          (hit_credit_q),
    .hit_valid       (hit_valid),
    .hit_data        (hit_data),
    .empty           (hit_empty)
  );

  // OUTPUT REGISTERS
  logic idle_now;

  assign idle_now = ~any_valid & ~bundle_any & (queue_count == 4'd0) & ~cmd_valid_q & ~intake_busy &
                    ~binning_busy & issue_empty & ~fetch_busy & ~seq_busy & ~update_busy & hit_empty;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cmd_credit <= 1'b0;
      idle <= 1'b1;
      error_pulse <= 3'b000;
      test_done <= 1'b0;
      bundle_issued <= 1'b0;
    end else begin
      cmd_credit <= head_pop;
      idle <= idle_now;
      error_pulse <= error;
      test_done <= done;
      bundle_issued <= issue_push;
    end
  end

endmodule
