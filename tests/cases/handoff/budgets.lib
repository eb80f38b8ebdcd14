library (godollo_bhs_slow_1p08V_125C) {
  delay_model : table_lookup;
  time_unit : "1ns";
  capacitive_load_unit (1,pF);
  lu_table_template(constraint) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0.05,0.5");
    index_2("0.05,0.5");
  }
  lu_table_template(delay) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0.05,0.5");
    index_2("0.01,0.1");
  }
  type ("in_data") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell ("godollo_bhs") {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 0.0140;
    }
    pin("s_axi_aclk") {
      direction : input;
      clock : true;
      capacitance : 0.0140;
    }
    pin("in_valid") {
      direction : input;
      capacitance : 0.0221;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(constraint) {
          values("1.9,2.0", "2.0,2.1");
        }
        fall_constraint(constraint) {
          values("1.8,1.9", "1.9,2.0");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(constraint) {
          values("2.0,2.0", "2.0,2.0");
        }
        fall_constraint(constraint) {
          values("0.5,0.5", "0.5,0.5");
        }
      }
    }
    pin("out_valid") {
      direction : output;
      capacitance : 0.0200;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(delay) {
          values("1.5,1.6", "1.6,1.7");
        }
        cell_fall(delay) {
          values("1.5,1.6", "1.6,1.7");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(delay) {
          values("5.8,6.0", "6.0,6.2");
        }
        cell_fall(delay) {
          values("5.6,5.8", "5.8,6.0");
        }
      }
    }
    bus("in_data") {
      bus_type : in_data;
      direction : input;
      pin("in_data[0]") {
        direction : input;
        capacitance : 0.0179;
      }
      pin("in_data[1]") {
        direction : input;
        capacitance : 0.0179;
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(constraint) {
            values("0.2,0.3", "0.3,0.4");
          }
          fall_constraint(constraint) {
            values("0.2,0.3", "0.3,0.4");
          }
        }
      }
    }
    pin("s_axi_awprot[0]") {
      direction : input;
      capacitance : 0.0179;
    }
    pin("s_axi_awprot[1]") {
      direction : input;
      capacitance : 0.0179;
    }
    pin("s_axi_awprot[2]") {
      direction : input;
      capacitance : 0.0179;
    }
  }
}
