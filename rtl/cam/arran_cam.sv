// Camera partition. Packets from the broadcast wait in the input FIFO and
// issue in order into the projection, reciprocal and pixel stages, with the
// BEV cell computed beside the projection. Surviving points and markers enter
// the back end 13 cycles after issue, and its results return through the
// output queue to the result port.
module arran_cam (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   cam_id,

  input  logic         pb_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  // Bits 59:48 are reserved in every packet type
  input  logic [63:0]  pb_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         pb_ready,

  output logic         res_valid,
  output logic         res_marker,
  output logic [2:0]   res_class,
  output logic [11:0]  res_cell,
  input  logic         res_ready,

  input  logic         map_valid,
  input  logic         map_first,
  input  logic         map_last,
  input  logic [127:0] map_data,
  output logic         map_ready,
  output logic         map_loaded,
  input  logic         map_unload,

  input  logic         bist_start,
  output logic         bist_done,
  output logic [11:0]  bist_fail,
  output logic [31:0]  bist_signature,

  // Scan insertion and the mode constraints use test_mode, scan_en and scan_in
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         test_mode,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         bist_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  input  logic [5:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [5:0]   scan_out
);

  localparam int FRONT_STAGES = 12;
  localparam int BE_LATENCY = 8;

  // A credit is held from issue until the result leaves the queue, for
  // FRONT_STAGES + 1 + BE_LATENCY cycles when nothing waits. One entry more
  // than that keeps one result a cycle flowing.
  localparam int QUEUE_DEPTH = FRONT_STAGES + 1 + BE_LATENCY + 1;

  logic                  head_valid;
  logic [2:0]            head_type;
  logic [47:0]           head_fields;
  logic                  head_issue;

  logic [2:0][3:0][17:0] matrix;
  logic [15:0]           origin_x;
  logic [15:0]           origin_y;
  logic [15:0]           scale;
  logic                  pass_two;

  logic [15:0]           point_x;
  logic [15:0]           point_y;
  logic [15:0]           point_z;
  logic                  tail_valid;
  logic                  tail_marker;
  logic                  tail_pass2;
  logic [1:0]            tail_kind;

  logic [2:0][25:0]      q;
  logic [25:0]           q0_late;
  logic [25:0]           q1_late;
  logic [11:0]           bev_cell;
  logic                  in_grid;
  logic [11:0]           bev_cell_late;
  logic                  in_grid_late;
  logic                  in_front;
  logic [15:0]           d;
  logic [3:0]            p;
  logic [16:0]           r;

  logic                  be_valid;
  logic                  be_marker;
  logic                  be_pass2;
  logic [10:0]           be_u4;
  logic [9:0]            be_v4;
  logic [15:0]           be_depth;
  logic [11:0]           be_cell;
  logic [2:0]            be_marker_kind;

  logic                  res_valid_be;
  logic                  res_marker_be;
  logic [2:0]            res_class_be;
  logic [11:0]           res_cell_be;
  logic                  result_taken;
  logic                  zclear_start;
  logic                  zclear_busy;
  logic                  pass2_end;

  assign scan_out = '0;

  // Input and issue
  cam_ingress u_ingress (
    .clk         (clk),
    .rst_n       (rst_n),
    .pb_valid    (pb_valid),
    .pb_type     (pb_data[63:60]),
    .pb_fields   (pb_data[47:0]),
    .pb_ready    (pb_ready),
    .head_valid  (head_valid),
    .head_type   (head_type),
    .head_fields (head_fields),
    .head_issue  (head_issue)
  );

  cam_config u_config (
    .clk         (clk),
    .rst_n       (rst_n),
    .cam_id      (cam_id),
    .write       (head_issue),
    .packet_type (head_type),
    .fields      (head_fields),
    .matrix      (matrix),
    .origin_x    (origin_x),
    .origin_y    (origin_y),
    .scale       (scale),
    .pass_two    (pass_two)
  );

  cam_issue #(
    .FRONT_STAGES (FRONT_STAGES),
    .BE_LATENCY   (BE_LATENCY),
    .QUEUE_DEPTH  (QUEUE_DEPTH)
  ) u_issue (
    .clk          (clk),
    .rst_n        (rst_n),
    .head_valid   (head_valid),
    .head_type    (head_type),
    .head_fields  (head_fields),
    .head_issue   (head_issue),
    .pass_two     (pass_two),
    .map_loaded   (map_loaded),
    .zclear_busy  (zclear_busy),
    .zclear_start (zclear_start),
    .pass2_end    (pass2_end),
    .point_x      (point_x),
    .point_y      (point_y),
    .point_z      (point_z),
    .tail_valid   (tail_valid),
    .tail_marker  (tail_marker),
    .tail_pass2   (tail_pass2),
    .tail_kind    (tail_kind),
    .be_valid     (be_valid),
    .res_valid_be (res_valid_be),
    .result_taken (result_taken)
  );

  // Projection and BEV cell
  cam_project u_project (
    .clk     (clk),
    .point_x (point_x),
    .point_y (point_y),
    .point_z (point_z),
    .matrix  (matrix),
    .q       (q)
  );

  cam_grid u_grid (
    .clk      (clk),
    .point_x  (point_x),
    .point_y  (point_y),
    .origin_x (origin_x),
    .origin_y (origin_y),
    .scale    (scale),
    .bev_cell (bev_cell),
    .in_grid  (in_grid)
  );

  // Reciprocal, with q0 and q1 waiting beside it
  cam_recip u_recip (
    .clk      (clk),
    .q2       (q[2]),
    .in_front (in_front),
    .d        (d),
    .p        (p),
    .r        (r)
  );

  cam_delay #(
    .WIDTH (52),
    .DEPTH (6)
  ) u_q_delay (
    .clk      (clk),
    .data_in  ({q[1], q[0]}),
    .data_out ({q1_late, q0_late})
  );

  cam_delay #(
    .WIDTH (13),
    .DEPTH (8)
  ) u_cell_delay (
    .clk      (clk),
    .data_in  ({in_grid, bev_cell}),
    .data_out ({in_grid_late, bev_cell_late})
  );

  // Pixel stage
  cam_pixel u_pixel (
    .clk            (clk),
    .rst_n          (rst_n),
    .q0             (q0_late),
    .q1             (q1_late),
    .r              (r),
    .p              (p),
    .d              (d),
    .in_front       (in_front),
    .bev_cell       (bev_cell_late),
    .in_grid        (in_grid_late),
    .tail_valid     (tail_valid),
    .tail_marker    (tail_marker),
    .tail_pass2     (tail_pass2),
    .tail_kind      (tail_kind),
    .be_valid       (be_valid),
    .be_marker      (be_marker),
    .be_pass2       (be_pass2),
    .be_u4          (be_u4),
    .be_v4          (be_v4),
    .be_depth       (be_depth),
    .be_cell        (be_cell),
    .be_marker_kind (be_marker_kind)
  );

  // Back end
  cam_backend u_backend (
    .clk            (clk),
    .rst_n          (rst_n),
    .be_valid       (be_valid),
    .be_marker      (be_marker),
    .be_pass2       (be_pass2),
    .be_u4          (be_u4),
    .be_v4          (be_v4),
    .be_depth       (be_depth),
    .be_cell        (be_cell),
    .be_marker_kind (be_marker_kind),
    .res_valid_be   (res_valid_be),
    .res_marker_be  (res_marker_be),
    .res_class_be   (res_class_be),
    .res_cell_be    (res_cell_be),
    .zclear_start   (zclear_start),
    .zclear_busy    (zclear_busy),
    .pass2_end      (pass2_end),
    .map_valid      (map_valid),
    .map_first      (map_first),
    .map_last       (map_last),
    .map_data       (map_data),
    .map_ready      (map_ready),
    .map_loaded     (map_loaded),
    .map_unload     (map_unload),
    .bist_mode      (bist_mode),
    .bist_start     (bist_start),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .bist_signature (bist_signature)
  );

  // Result port
  cam_result #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_result (
    .clk           (clk),
    .rst_n         (rst_n),
    .res_valid_be  (res_valid_be),
    .res_marker_be (res_marker_be),
    .res_class_be  (res_class_be),
    .res_cell_be   (res_cell_be),
    .res_ready     (res_ready),
    .res_valid     (res_valid),
    .res_marker    (res_marker),
    .res_class     (res_class),
    .res_cell      (res_cell),
    .result_taken  (result_taken)
  );

endmodule
