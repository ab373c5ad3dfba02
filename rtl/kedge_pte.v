module kedge_pte #(
    parameter COLUMNS = 4
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        hclk,
    input  wire        hresetn,
    // edge stream
    input  wire        edge_valid,
    output wire        edge_ready,
    input  wire        edge_first,
    input  wire [7:0]  edge_flags,
    // pose stream
    output wire        pose_valid,
    input  wire        pose_ready,
    output wire        pose_last,
    output wire [31:0] pose_data,
    // AHB-Lite slave
    input  wire        hsel,
    input  wire [12:0] haddr,
    input  wire [1:0]  htrans,
    input  wire        hwrite,
    input  wire [2:0]  hsize,
    input  wire [31:0] hwdata,
    input  wire        hready,
    output wire        hreadyout,
    output wire [31:0] hrdata,
    output wire        hresp,
    // test
    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out
);

    // scan chains are stitched after placement
    assign scan_out = 8'b0;

    // core reset
    wire core_rst_n;

    pte_reset_sync u_core_reset (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n)
    );

    // host interface
    wire        h_req;
    wire        h_write;
    wire [12:0] h_addr;
    wire [31:0] h_wdata;
    wire        h_ack;
    wire [31:0] h_rdata;
    wire        h_error;
    wire        h_core_down;

    pte_ahb_slave u_ahb (
        .hclk      (hclk),
        .hresetn   (hresetn),
        .hsel      (hsel),
        .haddr     (haddr),
        .htrans    (htrans),
        .hwrite    (hwrite),
        .hsize     (hsize),
        .hwdata    (hwdata),
        .hready    (hready),
        .hreadyout (hreadyout),
        .hrdata    (hrdata),
        .hresp     (hresp),
        .req       (h_req),
        .req_write (h_write),
        .req_addr  (h_addr),
        .req_wdata (h_wdata),
        .ack       (h_ack),
        .ack_rdata (h_rdata),
        .ack_error (h_error),
        .core_down (h_core_down)
    );

    wire        c_cmd;
    wire        c_write;
    wire [12:0] c_addr;
    wire [31:0] c_wdata;
    wire        c_done;
    wire [31:0] c_rdata;
    wire        c_error;

    pte_host_cdc u_cdc (
        .hclk        (hclk),
        .hresetn     (hresetn),
        .clk         (clk),
        .rst_n       (core_rst_n),
        .rst_n_raw   (rst_n),
        .test_mode   (test_mode),
        .h_req       (h_req),
        .h_write     (h_write),
        .h_addr      (h_addr),
        .h_wdata     (h_wdata),
        .h_ack       (h_ack),
        .h_rdata     (h_rdata),
        .h_error     (h_error),
        .h_core_down (h_core_down),
        .c_cmd       (c_cmd),
        .c_write     (c_write),
        .c_addr      (c_addr),
        .c_wdata     (c_wdata),
        .c_done      (c_done),
        .c_rdata     (c_rdata),
        .c_error     (c_error)
    );

    // registers
    wire         model_req;
    wire         model_we;
    wire         model_sel_b;
    wire [8:0]   model_host_addr;
    wire [31:0]  model_wdata;
    wire [31:0]  model_host_rdata;
    wire         enable;
    wire         model_valid;
    wire         load_pose;
    wire [191:0] init_pose;
    wire [9:0]   num_samples;
    wire [7:0]   max_iter;
    wire [15:0]  focal;
    wire [15:0]  center_x;
    wire [15:0]  center_y;
    wire [31:0]  near_z;
    wire [31:0]  step_limit;
    wire [31:0]  fit_limit;
    wire [31:0]  lambda_cfg;
    wire [31:0]  pivot_floor;
    wire         engine_idle;
    wire [2:0]   engine_state;
    wire         pose_loaded;
    wire [31:0]  last_status;
    wire [47:0]  last_cost;
    wire [31:0]  perf_transform;
    wire [31:0]  perf_iteration;
    wire [31:0]  perf_sample_span;
    wire [31:0]  windows_done;
    wire [15:0]  framing_errors;

    pte_regs u_regs (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .cmd              (c_cmd),
        .cmd_write        (c_write),
        .cmd_addr         (c_addr),
        .cmd_wdata        (c_wdata),
        .done             (c_done),
        .rdata            (c_rdata),
        .error            (c_error),
        .model_req        (model_req),
        .model_we         (model_we),
        .model_sel_b      (model_sel_b),
        .model_addr       (model_host_addr),
        .model_wdata      (model_wdata),
        .model_rdata      (model_host_rdata),
        .enable           (enable),
        .model_valid      (model_valid),
        .load_pose        (load_pose),
        .init_pose        (init_pose),
        .num_samples      (num_samples),
        .max_iter         (max_iter),
        .focal            (focal),
        .center_x         (center_x),
        .center_y         (center_y),
        .near_z           (near_z),
        .step_limit       (step_limit),
        .fit_limit        (fit_limit),
        .lambda_cfg       (lambda_cfg),
        .pivot_floor      (pivot_floor),
        .engine_idle      (engine_idle),
        .engine_state     (engine_state),
        .pose_loaded      (pose_loaded),
        .last_status      (last_status),
        .last_cost        (last_cost),
        .perf_transform   (perf_transform),
        .perf_iteration   (perf_iteration),
        .perf_sample_span (perf_sample_span),
        .windows_done     (windows_done),
        .framing_errors   (framing_errors)
    );

    // unit clock gates
    wire en_dt;
    wire en_proj;
    wire en_jac;
    wire en_solve;
    wire clk_dt;
    wire clk_proj;
    wire clk_jac;
    wire clk_solve;

    pte_clock_gate u_cg_dt (
        .clk         (clk),
        .enable      (en_dt),
        .test_enable (scan_en),
        .gated_clk   (clk_dt)
    );

    pte_clock_gate u_cg_proj (
        .clk         (clk),
        .enable      (en_proj),
        .test_enable (scan_en),
        .gated_clk   (clk_proj)
    );

    pte_clock_gate u_cg_jac (
        .clk         (clk),
        .enable      (en_jac),
        .test_enable (scan_en),
        .gated_clk   (clk_jac)
    );

    pte_clock_gate u_cg_solve (
        .clk         (clk),
        .enable      (en_solve),
        .test_enable (scan_en),
        .gated_clk   (clk_solve)
    );

    // edge input and distance transform
    wire        accept_window;
    wire        take_beats;
    wire        beat_valid;
    wire        beat_first;
    wire [7:0]  beat_flags;
    wire        beat_pop;
    wire        dt_start;
    wire        dt_busy;
    wire        dt_done;
    wire        sel_dt;
    wire [7:0]  dt_bank_req;
    wire [7:0]  dt_bank_we;
    wire [71:0] dt_bank_addr;
    wire [31:0] dt_bank_wdata;
    wire        dt_lane_req;
    wire [6:0]  dt_lane_row;
    wire [31:0] lane_up;
    wire [31:0] lane_mid;
    wire [31:0] lane_down;

    pte_edge_in u_edge_in (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .edge_valid     (edge_valid),
        .edge_ready     (edge_ready),
        .edge_first     (edge_first),
        .edge_flags     (edge_flags),
        .accept_window  (accept_window),
        .take_beats     (take_beats),
        .beat_valid     (beat_valid),
        .beat_first     (beat_first),
        .beat_flags     (beat_flags),
        .beat_pop       (beat_pop),
        .framing_errors (framing_errors)
    );

    pte_dt u_dt (
        .clk        (clk_dt),
        .rst_n      (core_rst_n),
        .start      (dt_start),
        .busy       (dt_busy),
        .done       (dt_done),
        .beat_valid (beat_valid),
        .beat_first (beat_first),
        .beat_flags (beat_flags),
        .beat_pop   (beat_pop),
        .bank_req   (dt_bank_req),
        .bank_we    (dt_bank_we),
        .bank_addr  (dt_bank_addr),
        .bank_wdata (dt_bank_wdata),
        .lane_req   (dt_lane_req),
        .lane_row   (dt_lane_row),
        .lane_up    (lane_up),
        .lane_mid   (lane_mid),
        .lane_down  (lane_down)
    );

    // distance banks
    wire [7:0]   gather_bank_req;
    wire [71:0]  gather_bank_addr;
    wire         gather_lane_req;
    wire [6:0]   gather_lane_row;
    wire [255:0] bank_rdata;

    wire        bank0_csb;
    wire        bank0_web;
    wire [3:0]  bank0_wmask;
    wire [8:0]  bank0_addr;
    wire [31:0] bank0_din;
    wire [31:0] bank0_dout;

    pte_bank_port u_bank_port0 (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .sel_dt      (sel_dt),
        .dt_req      (dt_bank_req[0]),
        .dt_we       (dt_bank_we[0]),
        .dt_addr     (dt_bank_addr[8:0]),
        .dt_wdata    (dt_bank_wdata),
        .gather_req  (gather_bank_req[0]),
        .gather_addr (gather_bank_addr[8:0]),
        .sram_csb    (bank0_csb),
        .sram_web    (bank0_web),
        .sram_wmask  (bank0_wmask),
        .sram_addr   (bank0_addr),
        .sram_din    (bank0_din),
        .sram_dout   (bank0_dout),
        .rdata       (bank_rdata[31:0])
    );

    pte_sram_512x32 u_bank0 (
        .clk   (clk),
        .csb   (bank0_csb),
        .web   (bank0_web),
        .wmask (bank0_wmask),
        .addr  (bank0_addr),
        .din   (bank0_din),
        .dout  (bank0_dout)
    );

    wire        bank1_csb;
    wire        bank1_web;
    wire [3:0]  bank1_wmask;
    wire [8:0]  bank1_addr;
    wire [31:0] bank1_din;
    wire [31:0] bank1_dout;

    pte_bank_port u_bank_port1 (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .sel_dt      (sel_dt),
        .dt_req      (dt_bank_req[1]),
        .dt_we       (dt_bank_we[1]),
        .dt_addr     (dt_bank_addr[17:9]),
        .dt_wdata    (dt_bank_wdata),
        .gather_req  (gather_bank_req[1]),
        .gather_addr (gather_bank_addr[17:9]),
        .sram_csb    (bank1_csb),
        .sram_web    (bank1_web),
        .sram_wmask  (bank1_wmask),
        .sram_addr   (bank1_addr),
        .sram_din    (bank1_din),
        .sram_dout   (bank1_dout),
        .rdata       (bank_rdata[63:32])
    );

    pte_sram_512x32 u_bank1 (
        .clk   (clk),
        .csb   (bank1_csb),
        .web   (bank1_web),
        .wmask (bank1_wmask),
        .addr  (bank1_addr),
        .din   (bank1_din),
        .dout  (bank1_dout)
    );

    wire        bank2_csb;
    wire        bank2_web;
    wire [3:0]  bank2_wmask;
    wire [8:0]  bank2_addr;
    wire [31:0] bank2_din;
    wire [31:0] bank2_dout;

    pte_bank_port u_bank_port2 (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .sel_dt      (sel_dt),
        .dt_req      (dt_bank_req[2]),
        .dt_we       (dt_bank_we[2]),
        .dt_addr     (dt_bank_addr[26:18]),
        .dt_wdata    (dt_bank_wdata),
        .gather_req  (gather_bank_req[2]),
        .gather_addr (gather_bank_addr[26:18]),
        .sram_csb    (bank2_csb),
        .sram_web    (bank2_web),
        .sram_wmask  (bank2_wmask),
        .sram_addr   (bank2_addr),
        .sram_din    (bank2_din),
        .sram_dout   (bank2_dout),
        .rdata       (bank_rdata[95:64])
    );

    pte_sram_512x32 u_bank2 (
        .clk   (clk),
        .csb   (bank2_csb),
        .web   (bank2_web),
        .wmask (bank2_wmask),
        .addr  (bank2_addr),
        .din   (bank2_din),
        .dout  (bank2_dout)
    );

    wire        bank3_csb;
    wire        bank3_web;
    wire [3:0]  bank3_wmask;
    wire [8:0]  bank3_addr;
    wire [31:0] bank3_din;
    wire [31:0] bank3_dout;

    pte_bank_port u_bank_port3 (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .sel_dt      (sel_dt),
        .dt_req      (dt_bank_req[3]),
        .dt_we       (dt_bank_we[3]),
        .dt_addr     (dt_bank_addr[35:27]),
        .dt_wdata    (dt_bank_wdata),
        .gather_req  (gather_bank_req[3]),
        .gather_addr (gather_bank_addr[35:27]),
        .sram_csb    (bank3_csb),
        .sram_web    (bank3_web),
        .sram_wmask  (bank3_wmask),
        .sram_addr   (bank3_addr),
        .sram_din    (bank3_din),
        .sram_dout   (bank3_dout),
        .rdata       (bank_rdata[127:96])
    );

    pte_sram_512x32 u_bank3 (
        .clk   (clk),
        .csb   (bank3_csb),
        .web   (bank3_web),
        .wmask (bank3_wmask),
        .addr  (bank3_addr),
        .din   (bank3_din),
        .dout  (bank3_dout)
    );

    wire        bank4_csb;
    wire        bank4_web;
    wire [3:0]  bank4_wmask;
    wire [8:0]  bank4_addr;
    wire [31:0] bank4_din;
    wire [31:0] bank4_dout;

    pte_bank_port u_bank_port4 (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .sel_dt      (sel_dt),
        .dt_req      (dt_bank_req[4]),
        .dt_we       (dt_bank_we[4]),
        .dt_addr     (dt_bank_addr[44:36]),
        .dt_wdata    (dt_bank_wdata),
        .gather_req  (gather_bank_req[4]),
        .gather_addr (gather_bank_addr[44:36]),
        .sram_csb    (bank4_csb),
        .sram_web    (bank4_web),
        .sram_wmask  (bank4_wmask),
        .sram_addr   (bank4_addr),
        .sram_din    (bank4_din),
        .sram_dout   (bank4_dout),
        .rdata       (bank_rdata[159:128])
    );

    pte_sram_512x32 u_bank4 (
        .clk   (clk),
        .csb   (bank4_csb),
        .web   (bank4_web),
        .wmask (bank4_wmask),
        .addr  (bank4_addr),
        .din   (bank4_din),
        .dout  (bank4_dout)
    );

    wire        bank5_csb;
    wire        bank5_web;
    wire [3:0]  bank5_wmask;
    wire [8:0]  bank5_addr;
    wire [31:0] bank5_din;
    wire [31:0] bank5_dout;

    pte_bank_port u_bank_port5 (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .sel_dt      (sel_dt),
        .dt_req      (dt_bank_req[5]),
        .dt_we       (dt_bank_we[5]),
        .dt_addr     (dt_bank_addr[53:45]),
        .dt_wdata    (dt_bank_wdata),
        .gather_req  (gather_bank_req[5]),
        .gather_addr (gather_bank_addr[53:45]),
        .sram_csb    (bank5_csb),
        .sram_web    (bank5_web),
        .sram_wmask  (bank5_wmask),
        .sram_addr   (bank5_addr),
        .sram_din    (bank5_din),
        .sram_dout   (bank5_dout),
        .rdata       (bank_rdata[191:160])
    );

    pte_sram_512x32 u_bank5 (
        .clk   (clk),
        .csb   (bank5_csb),
        .web   (bank5_web),
        .wmask (bank5_wmask),
        .addr  (bank5_addr),
        .din   (bank5_din),
        .dout  (bank5_dout)
    );

    wire        bank6_csb;
    wire        bank6_web;
    wire [3:0]  bank6_wmask;
    wire [8:0]  bank6_addr;
    wire [31:0] bank6_din;
    wire [31:0] bank6_dout;

    pte_bank_port u_bank_port6 (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .sel_dt      (sel_dt),
        .dt_req      (dt_bank_req[6]),
        .dt_we       (dt_bank_we[6]),
        .dt_addr     (dt_bank_addr[62:54]),
        .dt_wdata    (dt_bank_wdata),
        .gather_req  (gather_bank_req[6]),
        .gather_addr (gather_bank_addr[62:54]),
        .sram_csb    (bank6_csb),
        .sram_web    (bank6_web),
        .sram_wmask  (bank6_wmask),
        .sram_addr   (bank6_addr),
        .sram_din    (bank6_din),
        .sram_dout   (bank6_dout),
        .rdata       (bank_rdata[223:192])
    );

    pte_sram_512x32 u_bank6 (
        .clk   (clk),
        .csb   (bank6_csb),
        .web   (bank6_web),
        .wmask (bank6_wmask),
        .addr  (bank6_addr),
        .din   (bank6_din),
        .dout  (bank6_dout)
    );

    wire        bank7_csb;
    wire        bank7_web;
    wire [3:0]  bank7_wmask;
    wire [8:0]  bank7_addr;
    wire [31:0] bank7_din;
    wire [31:0] bank7_dout;

    pte_bank_port u_bank_port7 (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .sel_dt      (sel_dt),
        .dt_req      (dt_bank_req[7]),
        .dt_we       (dt_bank_we[7]),
        .dt_addr     (dt_bank_addr[71:63]),
        .dt_wdata    (dt_bank_wdata),
        .gather_req  (gather_bank_req[7]),
        .gather_addr (gather_bank_addr[71:63]),
        .sram_csb    (bank7_csb),
        .sram_web    (bank7_web),
        .sram_wmask  (bank7_wmask),
        .sram_addr   (bank7_addr),
        .sram_din    (bank7_din),
        .sram_dout   (bank7_dout),
        .rdata       (bank_rdata[255:224])
    );

    pte_sram_512x32 u_bank7 (
        .clk   (clk),
        .csb   (bank7_csb),
        .web   (bank7_web),
        .wmask (bank7_wmask),
        .addr  (bank7_addr),
        .din   (bank7_din),
        .dout  (bank7_dout)
    );

    pte_bank_xbar u_xbar (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .bank_rdata (bank_rdata),
        .lane_req   (sel_dt ? dt_lane_req : gather_lane_req),
        .lane_row   (sel_dt ? dt_lane_row : gather_lane_row),
        .lane_up    (lane_up),
        .lane_mid   (lane_mid),
        .lane_down  (lane_down)
    );

    // model memories, shared by the host and the projection
    wire        proj_model_csb;
    wire [8:0]  proj_model_addr;
    wire [31:0] model_a_dout;
    wire [31:0] model_b_dout;
    wire        host_a;
    wire        host_b;

    assign host_a = model_req & ~model_sel_b;
    assign host_b = model_req & model_sel_b;
    assign model_host_rdata = model_sel_b ? model_b_dout : model_a_dout;

    pte_sram_512x32 u_model_a (
        .clk   (clk),
        .csb   (model_req ? ~host_a : proj_model_csb),
        .web   (~(host_a & model_we)),
        .wmask (4'hf),
        .addr  (model_req ? model_host_addr : proj_model_addr),
        .din   (model_wdata),
        .dout  (model_a_dout)
    );

    pte_sram_512x32 u_model_b (
        .clk   (clk),
        .csb   (model_req ? ~host_b : proj_model_csb),
        .web   (~(host_b & model_we)),
        .wmask (4'hf),
        .addr  (model_req ? model_host_addr : proj_model_addr),
        .din   (model_wdata),
        .dout  (model_b_dout)
    );

    // iteration pipeline
    wire         sample_valid;
    wire [8:0]   sample_index;
    wire [161:0] pose_r;
    wire [95:0]  pose_t;
    wire [4:0]   win_shift;
    wire         proj_valid;
    wire         proj_drop;
    wire [15:0]  proj_u;
    wire [15:0]  proj_v;
    wire [15:0]  proj_xn;
    wire [15:0]  proj_yn;
    wire [15:0]  proj_izs;
    wire [9:0]   proj_nx;
    wire [9:0]   proj_ny;

    pte_project u_project (
        .clk          (clk_proj),
        .rst_n        (core_rst_n),
        .sample_valid (sample_valid),
        .sample_index (sample_index),
        .pose_r       (pose_r),
        .pose_t       (pose_t),
        .focal        (focal),
        .center_x     (center_x),
        .center_y     (center_y),
        .near_z       (near_z),
        .win_shift    (win_shift),
        .model_csb    (proj_model_csb),
        .model_addr   (proj_model_addr),
        .model_a_dout (model_a_dout),
        .model_b_dout (model_b_dout),
        .proj_valid   (proj_valid),
        .proj_drop    (proj_drop),
        .proj_u       (proj_u),
        .proj_v       (proj_v),
        .proj_xn      (proj_xn),
        .proj_yn      (proj_yn),
        .proj_izs     (proj_izs),
        .proj_nx      (proj_nx),
        .proj_ny      (proj_ny)
    );

    wire         gat_valid;
    wire         gat_inwin;
    wire [7:0]   gat_d;
    wire [8:0]   gat_gx;
    wire [8:0]   gat_gy;
    wire [15:0]  gat_xn;
    wire [15:0]  gat_yn;
    wire [15:0]  gat_izs;
    wire [9:0]   gat_nx;
    wire [9:0]   gat_ny;

    pte_gather u_gather (
        .clk         (clk_proj),
        .rst_n       (core_rst_n),
        .proj_valid  (proj_valid),
        .proj_drop   (proj_drop),
        .proj_u      (proj_u),
        .proj_v      (proj_v),
        .proj_xn     (proj_xn),
        .proj_yn     (proj_yn),
        .proj_izs    (proj_izs),
        .proj_nx     (proj_nx),
        .proj_ny     (proj_ny),
        .bank_req    (gather_bank_req),
        .bank_addr   (gather_bank_addr),
        .lane_req    (gather_lane_req),
        .lane_row    (gather_lane_row),
        .lane_up     (lane_up),
        .lane_mid    (lane_mid),
        .lane_down   (lane_down),
        .gat_valid   (gat_valid),
        .gat_inwin   (gat_inwin),
        .gat_d       (gat_d),
        .gat_gx      (gat_gx),
        .gat_gy      (gat_gy),
        .gat_xn      (gat_xn),
        .gat_yn      (gat_yn),
        .gat_izs     (gat_izs),
        .gat_nx      (gat_nx),
        .gat_ny      (gat_ny)
    );

    wire         jac_valid;
    wire         jac_inwin;
    wire         jac_grad_nz;
    wire [107:0] jac_row;
    wire [17:0]  jac_res;
    wire [47:0]  col_exp;

    pte_jacobian u_jacobian (
        .clk         (clk_jac),
        .rst_n       (core_rst_n),
        .focal       (focal),
        .win_shift   (win_shift),
        .gat_valid   (gat_valid),
        .gat_inwin   (gat_inwin),
        .gat_d       (gat_d),
        .gat_gx      (gat_gx),
        .gat_gy      (gat_gy),
        .gat_xn      (gat_xn),
        .gat_yn      (gat_yn),
        .gat_izs     (gat_izs),
        .gat_nx      (gat_nx),
        .gat_ny      (gat_ny),
        .jac_valid   (jac_valid),
        .jac_inwin   (jac_inwin),
        .jac_grad_nz (jac_grad_nz),
        .jac_row     (jac_row),
        .jac_res     (jac_res),
        .col_exp     (col_exp)
    );

    wire        acc_clear;
    wire [9:0]  acc_rows;
    wire        acc_busy;
    wire [9:0]  acc_n_valid;
    wire [9:0]  acc_n_grad;
    wire [4:0]  acc_rd_sel;
    wire [47:0] acc_rd_data;

    pte_accum #(
        .COLUMNS (COLUMNS)
    ) u_accum (
        .clk         (clk_jac),
        .rst_n       (core_rst_n),
        .clear       (acc_clear),
        .jac_valid   (jac_valid),
        .jac_inwin   (jac_inwin),
        .jac_grad_nz (jac_grad_nz),
        .jac_row     (jac_row),
        .jac_res     (jac_res),
        .rows        (acc_rows),
        .busy        (acc_busy),
        .n_valid     (acc_n_valid),
        .n_grad      (acc_n_grad),
        .rd_sel      (acc_rd_sel),
        .rd_data     (acc_rd_data)
    );

    // sequencer and solver
    wire         out_load;
    wire [223:0] out_words;
    wire         out_busy;

    pte_lm_seq #(
        .COLUMNS (COLUMNS)
    ) u_seq (
        .clk              (clk),
        .clk_solve        (clk_solve),
        .rst_n            (core_rst_n),
        .enable           (enable),
        .model_valid      (model_valid),
        .load_pose        (load_pose),
        .init_pose        (init_pose),
        .num_samples      (num_samples),
        .max_iter         (max_iter),
        .near_z           (near_z),
        .step_limit       (step_limit),
        .fit_limit        (fit_limit),
        .lambda_cfg       (lambda_cfg),
        .pivot_floor      (pivot_floor),
        .engine_idle      (engine_idle),
        .engine_state     (engine_state),
        .pose_loaded      (pose_loaded),
        .last_status      (last_status),
        .last_cost        (last_cost),
        .perf_transform   (perf_transform),
        .perf_iteration   (perf_iteration),
        .perf_sample_span (perf_sample_span),
        .windows_done     (windows_done),
        .accept_window    (accept_window),
        .take_beats       (take_beats),
        .edge_ready       (edge_ready),
        .beat_valid       (beat_valid),
        .beat_first       (beat_first),
        .dt_start         (dt_start),
        .dt_busy          (dt_busy),
        .dt_done          (dt_done),
        .sel_dt           (sel_dt),
        .en_dt            (en_dt),
        .en_proj          (en_proj),
        .en_jac           (en_jac),
        .en_solve         (en_solve),
        .sample_valid     (sample_valid),
        .sample_index     (sample_index),
        .pose_r           (pose_r),
        .pose_t           (pose_t),
        .win_shift        (win_shift),
        .acc_clear        (acc_clear),
        .acc_rows         (acc_rows),
        .acc_busy         (acc_busy),
        .acc_n_valid      (acc_n_valid),
        .acc_n_grad       (acc_n_grad),
        .acc_rd_sel       (acc_rd_sel),
        .acc_rd_data      (acc_rd_data),
        .col_exp          (col_exp),
        .out_load         (out_load),
        .out_words        (out_words),
        .out_busy         (out_busy)
    );

    pte_pose_out u_pose_out (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .load       (out_load),
        .words      (out_words),
        .busy       (out_busy),
        .pose_valid (pose_valid),
        .pose_ready (pose_ready),
        .pose_last  (pose_last),
        .pose_data  (pose_data)
    );

endmodule
