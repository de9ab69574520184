library (clock_tree_path_case) {
  time_unit : "1ns";
  capacitive_load_unit (1, pf);

  cell (fakeram_256x64) {
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 0.025;
      timing () {
        related_pin : "clk";
        timing_type : max_clock_tree_path;
        timing_sense : positive_unate;
        cell_rise (scalar) {
          values ("0.070");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : min_clock_tree_path;
        timing_sense : positive_unate;
        cell_rise (scalar) {
          values ("0.060");
        }
      }
    }
  }
}
