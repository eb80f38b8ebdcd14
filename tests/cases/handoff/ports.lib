library (godollo_bhs_slow_1p08V_125C) {
  delay_model : table_lookup;
  time_unit : "1ns";
  capacitive_load_unit (1,pF);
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
      capacitance : 0.0140;
    }
    pin("in_valid") {
      direction : input;
      capacitance : 0.0221;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("0.2");
        }
        fall_constraint(scalar) {
          values("0.2");
        }
      }
    }
    pin("out_valid") {
      direction : input;
      capacitance : 0.0221;
    }
    bus("in_data") {
      bus_type : in_data;
      direction : input;
      pin("in_data[0]") {
        direction : input;
        capacitance : 0.0179;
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
