// Two-lane testbench limits and answers

package vse_2lane_tb_pkg;

  // Limits of the two-lane derivative
  localparam int PAIR_BOUND     = 2300;
  localparam int EYE_GAP        = 32;
  localparam int HIST_BUDGET    = 528;
  localparam int BOUND_LATENCY  = (PAIR_BOUND - 1024) / 2;
  localparam int SHORTEST_ROW   = 2592;
  localparam int NOMINAL_ROW    = 5120;
  localparam int MAX_SKEW       = 512;

  // The pair formula 2 L + 1,024 leaves out the two request handshakes, the
  // warp flush after the last camera beat and any difference in start-up
  // between the eyes, each a few cycles, so it is held to one priming time.
  localparam int FIT_TOLERANCE  = 16;

  localparam int SHORT_BEATS    = 600;
  localparam int FAST_SOL_DELAY = 3;

  // Resets in mid-traffic
  localparam int RESET_SKEW      = 256;
  localparam int RESET_CYCLES    = 5;
  localparam int RING_RESET_SPAN = 3;
  localparam int FIRST_SOL_DELAY = 1;
  localparam int TRAFFIC_WAIT    = 20000;

  typedef enum int {ANSWER_WHOLE, ANSWER_SHORT, ANSWER_LATE} answer_kind_t;

  // How the fabric answers one request
  //
  // sol_delay counts cycles from the acceptance to hist_sol, and stalls the
  // cycles without hist_valid before the 1,024th beat, so L is their sum.
  typedef struct {
    answer_kind_t kind;
    int           sol_delay;
    int           stalls;
  } answer_t;

  // Timing limits of one camera row, -1 where a limit does not apply
  typedef struct {
    int gap_limit;
    int pair_limit;
    int pair_predicted;
    int answer;
  } row_limits_t;

  function automatic answer_t fast_answer();
    return '{kind: ANSWER_WHOLE, sol_delay: FAST_SOL_DELAY, stalls: 0};
  endfunction

  function automatic answer_t slow_answer(input int sol_delay, input int stalls);
    return '{kind: ANSWER_WHOLE, sol_delay: sol_delay, stalls: stalls};
  endfunction

  // Stall cycles in front of beat k (1 to 1,023), spread evenly over the row
  function automatic int stalls_before(input int beat, input int stalls);
    return beat * stalls / 1023 - (beat - 1) * stalls / 1023;
  endfunction

  function automatic row_limits_t normal_limits();
    return '{gap_limit: EYE_GAP, pair_limit: PAIR_BOUND, pair_predicted: -1, answer: -1};
  endfunction

  function automatic row_limits_t free_limits();
    return '{gap_limit: -1, pair_limit: -1, pair_predicted: -1, answer: -1};
  endfunction

  // Limits of row 0 when both of its history rows take L cycles
  //
  // Within the budget the gap and the bound still hold. Beyond it the pair
  // follows 2 L + 1,024 alone, and the bound is checked only up to 638.
  // At 638 the prediction is the bound itself, so the bound takes away the
  // upper half of the tolerance.
  function automatic row_limits_t slow_limits(input int latency);
    row_limits_t limits;

    limits = free_limits();
    limits.pair_predicted = 2 * latency + 1024;
    limits.answer         = latency;
    if (latency <= HIST_BUDGET) limits.gap_limit = EYE_GAP;
    if (latency <= BOUND_LATENCY) limits.pair_limit = PAIR_BOUND;
    return limits;
  endfunction

endpackage
