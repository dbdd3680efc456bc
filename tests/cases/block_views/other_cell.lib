/* written by hand for the block view check */
library (blk_slow) {
  delay_model : table_lookup;
  time_unit : "1ns";
  capacitive_load_unit (1,pF);
  nom_process : 1.0;
  nom_temperature : 125.0;
  nom_voltage : 1.08;
  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("0.001,0.1");
  }
  type ("d") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell ("other") {
    area : 5000.0;
    is_macro_cell : true;
    pg_pin("VDD") {
      pg_type : primary_power;
      voltage_name : "VDD";
    }
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 0.002;
    }
    pin("q") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          values("0.5,0.9");
        }
      }
    }
    bus("d") {
      bus_type : d;
      direction : input;
      pin("d[1]") {
        direction : input;
        capacitance : 0.002;
      }
      pin("d[0]") {
        direction : input;
        capacitance : 0.002;
      }
    }
  }
}
