package cfr_pkg;

  localparam int H_MAX       = 100;
  localparam int PULSE_LEN   = 2 * H_MAX + 1;
  localparam int NUM_PASSES  = 3;
  localparam int GENS_PER_PASS = 3;

  typedef struct packed {
    logic signed [17:0] i;
    logic signed [17:0] q;
  } iq18_t;

  // markers that travel with the composite stream
  typedef struct packed {
    logic live;     // sample built from a released frame
    logic resume;   // composite sample 16k of the anchor frame
    logic commit;   // first sample under the newly committed configuration
  } mark_t;

  localparam int CLASSES = 2;

  typedef struct packed {
    logic               enable;
    logic               preempt;
    logic [17:0]        threshold;
    logic [3:0]         window;
    logic [16:0]        weight_a;    // class 0
    logic [16:0]        share1;      // class 1 share s_1, 65536 is 1.0
    logic [16:0]        weight_a1;   // class 1
  } pass_cfg_t;

  // register image of the shadow and committed configuration
  typedef struct packed {
    logic [31:0]        freq_a;
    logic [31:0]        freq_b;
    logic [CLASSES-1:0][31:0] offset_a;   // carrier At of class t
    logic [CLASSES-1:0][31:0] offset_b;
    logic [1:0]         gain;         // composite gain 2**gain
    logic               table_bank1;
    logic               table_bank;
    pass_cfg_t [NUM_PASSES-1:0] pass;
  } cfg_t;

  // generator frequency words of each class, band word plus carrier offset
  typedef struct packed {
    logic [CLASSES-1:0][31:0] freq_a;
    logic [CLASSES-1:0][31:0] freq_b;
  } pulse_words_t;

  // composite-side values the control port reads as one snapshot
  typedef struct packed {
    logic               anchored;
    logic               muted;
    logic [1:0]         phase_quarter;
    logic               edge_in_use;
    logic [11:0]        resume_seq;
    logic [11:0]        last_seq;
    logic [15:0]        mute_index;
    logic [15:0]        commit_index;
    logic [15:0]        loss_count;
    logic [NUM_PASSES-1:0][15:0] drops;
    logic [NUM_PASSES-1:0][15:0] preemptions;
    logic [NUM_PASSES-1:0][CLASSES-1:0][31:0] pulses;
  } comp_status_t;

endpackage
