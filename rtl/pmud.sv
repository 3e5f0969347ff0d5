// Beamspace PUCCH format 0 multi-user detector, one carrier.
module pmud
  import pmud_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   bs_valid,
  output logic                   bs_ready,
  input  logic [383:0]           bs_data,
  input  logic [5:0]             bs_beam,
  input  logic [3:0]             bs_symbol,
  input  logic [8:0]             bs_prb,

  output logic                   res_valid,
  output logic [RESULT_W-1:0]    res_data,

  input  logic                   hclk,
  input  logic                   hresetn,
  input  logic                   ahb_hsel,
  input  logic [12:0]            ahb_haddr,
  input  logic [1:0]             ahb_htrans,
  input  logic                   ahb_hwrite,
  input  logic [2:0]             ahb_hsize,
  input  logic [2:0]             ahb_hburst,
  input  logic [3:0]             ahb_hprot,
  input  logic [31:0]            ahb_hwdata,
  input  logic                   ahb_hready,
  output logic                   ahb_hreadyout,
  output logic [31:0]            ahb_hrdata,
  output logic                   ahb_hresp,

  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // resets
  logic rst;
  logic run;
  logic hrst;
  logic hrun;
  logic rst_seen_hclk;
  logic rst_seen_hclk_run;
  logic hrst_seen_clk;
  logic hrst_seen_clk_run;

  pmud_reset u_reset_clk (
    .clk    (clk),
    .arst_n (rst_n),
    .rst    (rst),
    .run    (run)
  );

  pmud_reset u_reset_hclk (
    .clk    (hclk),
    .arst_n (hresetn),
    .rst    (hrst),
    .run    (hrun)
  );

  // compute reset seen on the fabric clock
  pmud_reset u_reset_clk_on_hclk (
    .clk    (hclk),
    .arst_n (rst_n),
    .rst    (rst_seen_hclk),
    .run    (rst_seen_hclk_run)
  );

  // fabric reset seen on the compute clock
  pmud_reset u_reset_hclk_on_clk (
    .clk    (clk),
    .arst_n (hresetn),
    .rst    (hrst_seen_clk),
    .run    (hrst_seen_clk_run)
  );

  // input capture
  logic           cap_valid;
  logic [383:0]   cap_data;
  logic [5:0]     cap_beam;
  logic [3:0]     cap_symbol;
  logic [8:0]     cap_prb;

  pmud_capture u_capture (
    .clk        (clk),
    .rst        (rst),
    .run        (run),
    .bs_valid   (bs_valid),
    .bs_ready   (bs_ready),
    .bs_data    (bs_data),
    .bs_beam    (bs_beam),
    .bs_symbol  (bs_symbol),
    .bs_prb     (bs_prb),
    .cap_valid  (cap_valid),
    .cap_data   (cap_data),
    .cap_beam   (cap_beam),
    .cap_symbol (cap_symbol),
    .cap_prb    (cap_prb)
  );

  // parameters in force, from the compute control
  logic [3:0]     force_shift;
  logic [4:0]     force_u;
  logic [55:0]    force_ncs;
  logic [15:0]    force_threshold;
  logic [29:0]    force_floor;
  logic [4:0]     force_slot;
  logic           force_bank;
  logic           force_bank_valid;
  logic           swap;

  // framing
  logic              prb_start;
  logic [8:0]        prb_number;
  logic              prb_pair;
  logic              prb_done;
  logic              prb_damaged;
  logic              frame_error;
  logic              fr_valid;
  logic [SIDE_W-1:0] fr_side;
  logic [RE_COUNT*4-1:0] fr_shift;
  logic [23:0]       fr_phase;

  pmud_framer u_framer (
    .clk         (clk),
    .rst         (rst),
    .cap_valid   (cap_valid),
    .cap_beam    (cap_beam),
    .cap_symbol  (cap_symbol),
    .cap_prb     (cap_prb),
    .force_shift (force_shift),
    .force_u     (force_u),
    .force_ncs   (force_ncs),
    .prb_start   (prb_start),
    .prb_number  (prb_number),
    .prb_pair    (prb_pair),
    .prb_done    (prb_done),
    .prb_damaged (prb_damaged),
    .frame_error (frame_error),
    .fr_valid    (fr_valid),
    .fr_side     (fr_side),
    .fr_shift    (fr_shift),
    .fr_phase    (fr_phase)
  );

  // despreader
  logic              dsp_valid;
  logic [SIDE_W-1:0] dsp_side;
  logic [WORD_W-1:0] dsp_data;

  pmud_despread u_despread (
    .clk       (clk),
    .rst       (rst),
    .test_en   (scan_en),
    .fr_valid  (fr_valid),
    .fr_side   (fr_side),
    .fr_shift  (fr_shift),
    .fr_phase  (fr_phase),
    .cap_data  (cap_data),
    .dsp_valid (dsp_valid),
    .dsp_side  (dsp_side),
    .dsp_data  (dsp_data)
  );

  // despread buffer and read schedule
  logic                    rd_valid;
  logic [LANES*WORD_W-1:0] rd_data;
  logic [5:0]              rd_beam;
  logic                    rd_first;
  logic                    rd_last;
  logic                    rd_set;
  logic [LANES*4-1:0]      rd_ncs;

  pmud_buffer u_buffer (
    .clk       (clk),
    .rst       (rst),
    .dsp_valid (dsp_valid),
    .dsp_side  (dsp_side),
    .dsp_data  (dsp_data),
    .rd_valid  (rd_valid),
    .rd_data   (rd_data),
    .rd_beam   (rd_beam),
    .rd_first  (rd_first),
    .rd_last   (rd_last),
    .rd_set    (rd_set),
    .rd_ncs    (rd_ncs)
  );

  // correlator lanes
  logic                              en_valid;
  logic [LANES*SHIFTS*ENERGY_W-1:0]  en_energy;
  logic [SUBSETS*6-1:0]              en_beam;
  logic                              en_first;
  logic                              en_last;
  logic                              en_set;

  pmud_lane u_lane (
    .clk       (clk),
    .rst       (rst),
    .test_en   (scan_en),
    .rd_valid  (rd_valid),
    .rd_data   (rd_data),
    .rd_beam   (rd_beam),
    .rd_first  (rd_first),
    .rd_last   (rd_last),
    .rd_set    (rd_set),
    .rd_ncs    (rd_ncs),
    .en_valid  (en_valid),
    .en_energy (en_energy),
    .en_beam   (en_beam),
    .en_first  (en_first),
    .en_last   (en_last),
    .en_set    (en_set)
  );

  // UE table banks
  logic          ctx_rd_en;
  logic          ctx_rd_bank;
  logic [7:0]    ctx_rd_addr;
  logic [127:0]  ctx_rd_data;
  logic          tw_valid;
  logic          tw_ready;
  logic          tw_bank;
  logic [7:0]    tw_addr;
  logic [127:0]  tw_data;

  pmud_uetable u_uetable (
    .clk         (clk),
    .rst         (rst),
    .ctx_rd_en   (ctx_rd_en),
    .ctx_rd_bank (ctx_rd_bank),
    .ctx_rd_addr (ctx_rd_addr),
    .ctx_rd_data (ctx_rd_data),
    .tw_valid    (tw_valid),
    .tw_ready    (tw_ready),
    .tw_bank     (tw_bank),
    .tw_addr     (tw_addr),
    .tw_data     (tw_data)
  );

  // UE context: two sets, each with shift owners, subset beams and per-UE records
  logic [1:0]                     set_done;
  logic [2*SUBSETS*SHIFTS*3-1:0]  ctx_owner;
  logic [2*MAX_UES*SUBSETS*4*6-1:0] ctx_beams;
  logic [2*MAX_UES-1:0]           ctx_rec_valid;
  logic [2*MAX_UES*8-1:0]         ctx_rec_index;
  logic [2*MAX_UES*2-1:0]         ctx_rec_mode;
  logic [2*MAX_UES*4*4-1:0]       ctx_rec_hyp_shift;
  logic [2*MAX_UES*4-1:0]         ctx_rec_hyp_mask;
  logic [2*MAX_UES*SHIFTS-1:0]    ctx_rec_noise_mask;
  logic [2*MAX_UES*4-1:0]         ctx_rec_noise_count;
  logic [2*9-1:0]                 ctx_set_prb;
  logic [2*5-1:0]                 ctx_set_slot;
  logic [2*16-1:0]                ctx_set_threshold;
  logic [2*30-1:0]                ctx_set_floor;
  logic                           err_valid;
  logic [RESULT_W-1:0]            err_word;

  pmud_context u_context (
    .clk                 (clk),
    .rst                 (rst),
    .prb_start           (prb_start),
    .prb_number          (prb_number),
    .prb_pair            (prb_pair),
    .prb_done            (prb_done),
    .prb_damaged         (prb_damaged),
    .force_bank          (force_bank),
    .force_bank_valid    (force_bank_valid),
    .force_slot          (force_slot),
    .force_threshold     (force_threshold),
    .force_floor         (force_floor),
    .swap                (swap),
    .ctx_rd_en           (ctx_rd_en),
    .ctx_rd_bank         (ctx_rd_bank),
    .ctx_rd_addr         (ctx_rd_addr),
    .ctx_rd_data         (ctx_rd_data),
    .set_done            (set_done),
    .ctx_owner           (ctx_owner),
    .ctx_beams           (ctx_beams),
    .ctx_rec_valid       (ctx_rec_valid),
    .ctx_rec_index       (ctx_rec_index),
    .ctx_rec_mode        (ctx_rec_mode),
    .ctx_rec_hyp_shift   (ctx_rec_hyp_shift),
    .ctx_rec_hyp_mask    (ctx_rec_hyp_mask),
    .ctx_rec_noise_mask  (ctx_rec_noise_mask),
    .ctx_rec_noise_count (ctx_rec_noise_count),
    .ctx_set_prb         (ctx_set_prb),
    .ctx_set_slot        (ctx_set_slot),
    .ctx_set_threshold   (ctx_set_threshold),
    .ctx_set_floor       (ctx_set_floor),
    .err_valid           (err_valid),
    .err_word            (err_word)
  );

  // subset combiner
  logic                               cpy_valid;
  logic                               cpy_set;
  logic [SHIFTS*SUBSETS*ACC_W-1:0]    cpy_acc;

  pmud_combine u_combine (
    .clk       (clk),
    .rst       (rst),
    .en_valid  (en_valid),
    .en_energy (en_energy),
    .en_beam   (en_beam),
    .en_first  (en_first),
    .en_last   (en_last),
    .en_set    (en_set),
    .ctx_owner (ctx_owner),
    .ctx_beams (ctx_beams),
    .set_done  (set_done),
    .cpy_valid (cpy_valid),
    .cpy_set   (cpy_set),
    .cpy_acc   (cpy_acc)
  );

  // decision and result port
  logic error_overflow;

  pmud_decide u_decide (
    .clk                 (clk),
    .rst                 (rst),
    .test_en             (scan_en),
    .cpy_valid           (cpy_valid),
    .cpy_set             (cpy_set),
    .cpy_acc             (cpy_acc),
    .ctx_rec_valid       (ctx_rec_valid),
    .ctx_rec_index       (ctx_rec_index),
    .ctx_rec_mode        (ctx_rec_mode),
    .ctx_rec_hyp_shift   (ctx_rec_hyp_shift),
    .ctx_rec_hyp_mask    (ctx_rec_hyp_mask),
    .ctx_rec_noise_mask  (ctx_rec_noise_mask),
    .ctx_rec_noise_count (ctx_rec_noise_count),
    .ctx_set_prb         (ctx_set_prb),
    .ctx_set_slot        (ctx_set_slot),
    .ctx_set_threshold   (ctx_set_threshold),
    .ctx_set_floor       (ctx_set_floor),
    .err_valid           (err_valid),
    .err_word            (err_word),
    .error_overflow      (error_overflow),
    .res_valid           (res_valid),
    .res_data            (res_data)
  );

  // command and status channel between the clocks
  logic                 hcmd_valid;
  logic                 hcmd_ready;
  logic [CMD_W-1:0]     hcmd_data;
  logic [STATUS_W-1:0]  hstatus;
  logic                 hstatus_fresh;
  logic                 cmd_valid;
  logic                 cmd_ready;
  logic [CMD_W-1:0]     cmd_data;
  logic [STATUS_W-1:0]  status;

  pmud_cdc u_cdc (
    .clk           (clk),
    .rst           (rst),
    .hrst_seen     (hrst_seen_clk),
    .hclk          (hclk),
    .hrst          (hrst),
    .rst_seen      (rst_seen_hclk),
    .hcmd_valid    (hcmd_valid),
    .hcmd_ready    (hcmd_ready),
    .hcmd_data     (hcmd_data),
    .hstatus       (hstatus),
    .hstatus_fresh (hstatus_fresh),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready),
    .cmd_data      (cmd_data),
    .status        (status)
  );

  // AHB-Lite slave and fabric registers
  pmud_ahb u_ahb (
    .hclk          (hclk),
    .hrst          (hrst),
    .rst_seen      (rst_seen_hclk),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .hcmd_valid    (hcmd_valid),
    .hcmd_ready    (hcmd_ready),
    .hcmd_data     (hcmd_data),
    .hstatus       (hstatus),
    .hstatus_fresh (hstatus_fresh)
  );

  // compute control: parameters in force, commit, swap and status
  pmud_control u_control (
    .clk              (clk),
    .rst              (rst),
    .hrst_seen        (hrst_seen_clk),
    .cmd_valid        (cmd_valid),
    .cmd_ready        (cmd_ready),
    .cmd_data         (cmd_data),
    .status           (status),
    .prb_start        (prb_start),
    .frame_error      (frame_error),
    .error_overflow   (error_overflow),
    .force_shift      (force_shift),
    .force_u          (force_u),
    .force_ncs        (force_ncs),
    .force_threshold  (force_threshold),
    .force_floor      (force_floor),
    .force_slot       (force_slot),
    .force_bank       (force_bank),
    .force_bank_valid (force_bank_valid),
    .swap             (swap),
    .tw_valid         (tw_valid),
    .tw_ready         (tw_ready),
    .tw_bank          (tw_bank),
    .tw_addr          (tw_addr),
    .tw_data          (tw_data)
  );

  // scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
