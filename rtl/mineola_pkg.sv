package mineola_pkg;

  localparam int KEY_WORDS = 1776;

  // evaluation array: start to done is ceil(POSITIONS / cells) * LOCATOR_PAIRS + EVAL_FILL cycles
  localparam int POSITIONS = 3488;
  localparam int LOCATOR_PAIRS = 33;
  localparam int EVAL_FILL = 15;

  // a new evaluation starts no earlier than the cycle after the previous done
  localparam int EVAL_HANDOFF = 1;

endpackage
