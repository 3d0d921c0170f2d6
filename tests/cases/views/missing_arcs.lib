library (bobwhite_cdr_ss) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  lu_table_template(scalar_table) {
    variable_1 : related_pin_transition;
    index_1("0,20");
  }
  cell ("bobwhite_cdr") {
    area : 6899.015;
    is_macro_cell : true;
    pin("sclk") {
      direction : input;
      clock : true;
      capacitance : 11.4;
    }
    pin("div_sync") {
      direction : input;
      capacitance : 0.8;
      timing() {
        related_pin : "sclk";
        timing_type : setup_rising;
        rise_constraint(scalar_table) {
          values("120,125");
        }
      }
      timing() {
        related_pin : "sclk";
        timing_type : hold_rising;
        rise_constraint(scalar_table) {
          values("30,28");
        }
      }
    }
    /* Setup alone, with no hold arc */
    pin("smp_valid") {
      direction : input;
      capacitance : 0.8;
      timing() {
        related_pin : "sclk";
        timing_type : setup_rising;
        rise_constraint(scalar_table) {
          values("120,125");
        }
      }
    }
    /* No clock-to-output arc */
    pin("rec_valid") {
      direction : output;
      max_capacitance : 46.08;
    }
  }
}
