library (dsp_tile_func_ss) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  voltage_unit : "1V";

  lu_table_template(delay) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40");
    index_2("0.5,8.5");
  }
  lu_table_template(check) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,40");
    index_2("0,40");
  }
  lu_table_template(tree) {
    variable_1 : input_net_transition;
    index_1("0,40");
  }
  type ("evt_event") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }

  cell ("dsp_tile") {
    area : 14212.083;
    is_macro_cell : true;
    timing_model_type : extracted;
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 8.8858;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(tree) {
          values("191.56,202.64");
        }
        cell_fall(tree) {
          values("201.02,213.19");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(tree) {
          values("244.47,255.55");
        }
        cell_fall(tree) {
          values("252.1,264.35");
        }
      }
    }
    pin("evt_halt") {
      direction : input;
      capacitance : 0.6658;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(check) {
          values("-20.27,-33.74",\
                 "-8.65,-22.12");
        }
        fall_constraint(check) {
          values("16.85,3.64",\
                 "28.47,15.26");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(check) {
          values("114.02,128.9",\
                 "119.9,134.8");
        }
        fall_constraint(check) {
          values("74.46,90.12",\
                 "80.35,96.01");
        }
      }
    }
    bus("evt_event") {
      bus_type : evt_event;
      direction : output;
      pin("evt_event[0]") {
        direction : output;
        capacitance : 0.5;
        timing() {
          related_pin : "clk";
          timing_type : rising_edge;
          sdf_cond : "1'b1";
          cell_rise(delay) {
            values("420.0,436.0",\
                   "431.0,447.0");
          }
          cell_fall(delay) {
            values("410.0,424.0",\
                   "421.0,435.0");
          }
        }
        timing() {
          related_pin : "clk";
          timing_type : rising_edge;
          cell_rise(delay) {
            values("440.0,456.0",\
                   "451.0,467.0");
          }
          cell_fall(delay) {
            values("430.0,444.0",\
                   "441.0,455.0");
          }
        }
      }
    }
  }
}
