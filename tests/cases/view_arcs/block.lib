/* A small view in the form that write_timing_model writes, for the bench of
   flow/scripts/view_arcs.py (scripts/ci.sh). Written by hand. */
library (block_slow) {
  delay_model                    : table_lookup;
  capacitive_load_unit (1,fF);
  time_unit                      : "1ps";
  voltage_unit                   : "1v";
  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("1.44000,  5.76000,  23.04000");
  }
  cell ("block") {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 10.0000;
    }
    pin("d") {
      direction : input;
      capacitance : 2.0000;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("95.00000");
        }
        fall_constraint(scalar) {
          values("110.00000");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-64.00000");
        }
        fall_constraint(scalar) {
          values("-73.00000");
        }
      }
    }
    pin("r") {
      direction : input;
      capacitance : 1.5000;
    }
    pin("y") {
      direction : output;
      capacitance : 0.2000;
      timing() {
        related_pin : "r";
        timing_sense : positive_unate;
        timing_type : combinational;
        cell_rise(template_1) {
          index_1("1.44000,  5.76000,  23.04000");
          values("80.00000,90.00000,120.00000");
        }
        rise_transition(template_1) {
          index_1("1.44000,  5.76000,  23.04000");
          values("12.00000,30.00000,110.00000");
        }
        cell_fall(template_1) {
          index_1("1.44000,  5.76000,  23.04000");
          values("85.00000,95.00000,118.00000");
        }
        fall_transition(template_1) {
          index_1("1.44000,  5.76000,  23.04000");
          values("11.00000,25.00000,85.00000");
        }
      }
    }
    pin("q") {
      direction : output;
      capacitance : 0.1000;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("1.44000,  5.76000,  23.04000");
          values("326.00000,338.00000,382.00000");
        }
        rise_transition(template_1) {
          index_1("1.44000,  5.76000,  23.04000");
          values("16.00000,39.00000,137.00000");
        }
        cell_fall(template_1) {
          index_1("1.44000,  5.76000,  23.04000");
          values("321.00000,331.00000,365.00000");
        }
        fall_transition(template_1) {
          index_1("1.44000,  5.76000,  23.04000");
          values("14.00000,30.00000,98.00000");
        }
      }
    }
  }
}
