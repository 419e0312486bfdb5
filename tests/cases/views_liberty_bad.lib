library (views_liberty_bad) {
  comment : "";
  delay_model : table_lookup;
  simulation : false;
  define (same_signal, pin, string);
  capacitive_load_unit (1,fF);
  leakage_power_unit : 1pW;
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ps";
  voltage_unit : "1V";
  library_features(report_delay_calculation);

  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  slew_derate_from_library : 1.000;

  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 0.63;

  voltage_map("VDD", 0.63);
  voltage_map("VSS", 0.00);
  lu_table_template(template_1) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,5,10,20,40,80,160,319.789");
    index_2("0,5,10,20,40,80,160,300.209");
  }
  lu_table_template(template_8) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,5,10,20,40,80,160,319.789");
    index_2("0,5,10,20,40,80,160,319.906");
  }
  lu_table_template(template_9) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,20,40,80,160,316.281");
    index_2("5.4179,11.52,23.04,46.08,92.16");
  }
  lu_table_template(template_10) {
    variable_1 : total_output_net_capacitance;
    index_1("5.4179,5.76,11.52,23.04,46.08,92.16");
  }
  lu_table_template(template_11) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,20,40,80,160,316.281");
    index_2("5.4179,11.52,46.08,92.16");
  }
  lu_table_template(template_17) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,20,40,80,160,319.789");
    index_2("3.8453,11.52,46.08,92.16");
  }
  lu_table_template(template_18) {
    variable_1 : total_output_net_capacitance;
    index_1("3.8453,5.76,11.52,23.04,46.08,92.16");
  }
  lu_table_template(template_19) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,20,40,80,160,319.789");
    index_2("3.8453,5.76,11.52,46.08,92.16");
  }
  cell ("aqe_top") {
    area : 42023.122;
    is_macro_cell : true;
    timing_model_type : extracted;
    pg_pin("VDD") {
      pg_type : primary_power;
      voltage_name : "VDD";
    }
    pg_pin("VSS") {
      pg_type : primary_ground;
      voltage_name : "VSS";
    }
    pin("ack_valid") {
      direction : input;
      capacitance : 11.3044;
      rise_capacitance : 11.304230;
      rise_capacitance_range (11.172783, 11.304230);
      fall_capacitance : 11.304352;
      fall_capacitance_range (11.164701, 11.304352);
      max_transition : 300.20877;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_1) {
 values("208.35,207.2,206.07,203.8,200.83,195.9,188.74,180.05",\
 "209.97,208.82,207.69,205.42,202.45,197.52,190.36,181.66",\
 "211.58,210.43,209.3,207.03,204.05,199.13,191.97,183.27",\
 "214.41,213.26,212.13,209.86,206.89,201.96,194.8,186.11",\
 "219,217.85,216.72,214.45,211.48,206.55,199.39,190.7",\
 "225.09,223.94,222.8,220.54,217.56,212.64,205.47,196.78",\
 "233.17,232.02,230.88,228.62,225.64,220.72,213.55,204.86",\
 "243.42,242.27,241.14,238.88,235.9,230.97,223.81,215.12");
        }
        fall_constraint(template_1) {
 values("243.66,242.29,240.94,238.23,234.17,227.3,216.8,202.42",\
 "245.27,243.91,242.56,239.85,235.79,228.92,218.42,204.04",\
 "246.88,245.52,244.16,241.46,237.4,230.53,220.03,205.65",\
 "249.71,248.35,247,244.29,240.23,233.36,222.86,208.48",\
 "254.31,252.94,251.59,248.88,244.82,237.95,227.45,213.07",\
 "260.39,259.03,257.67,254.97,250.91,244.04,233.53,219.16",\
 "268.47,267.11,265.75,263.05,258.99,252.12,241.61,227.24",\
 "278.73,277.36,276.01,273.3,269.24,262.37,251.87,237.5");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_1) {
 values("-132.32,-131.06,-129.81,-127.3,-124.04,-118.62,-110.7,-101.08",\
 "-133.78,-132.52,-131.27,-128.77,-125.51,-120.08,-112.17,-102.54",\
 "-135.24,-133.98,-132.72,-130.22,-126.96,-121.53,-113.62,-104",\
 "-137.8,-136.55,-135.29,-132.79,-129.53,-124.1,-116.19,-106.57",\
 "-141.97,-140.71,-139.46,-136.96,-133.7,-128.27,-120.36,-110.73",\
 "-147.48,-146.22,-144.97,-142.47,-139.21,-133.78,-125.87,-116.24",\
 "-154.79,-153.53,-152.28,-149.78,-146.52,-141.09,-133.18,-123.56",\
 "-164.06,-162.8,-161.55,-159.05,-155.79,-150.36,-142.45,-132.82");
        }
        fall_constraint(template_1) {
 values("-159.43,-157.93,-156.44,-153.45,-148.99,-141.42,-129.8,-113.86",\
 "-160.9,-159.4,-157.9,-154.91,-150.45,-142.88,-131.27,-115.32",\
 "-162.35,-160.85,-159.36,-156.37,-151.91,-144.34,-132.72,-116.78",\
 "-164.92,-163.42,-161.93,-158.94,-154.48,-146.9,-135.29,-119.35",\
 "-169.09,-167.59,-166.09,-163.1,-158.64,-151.07,-139.46,-123.52",\
 "-174.6,-173.1,-171.6,-168.61,-164.15,-156.58,-144.97,-129.03",\
 "-181.91,-180.41,-178.92,-175.93,-171.46,-163.89,-152.28,-136.34",\
 "-191.18,-189.68,-188.18,-185.19,-180.73,-173.16,-161.55,-145.61");
        }
      }
    }
    pin("cmd_valid") {
      direction : input;
      capacitance : 0.6799;
      rise_capacitance : 0.679948;
      rise_capacitance_range (0.540263, 0.679948);
      fall_capacitance : 0.679823;
      fall_capacitance_range (0.534233, 0.679823);
      max_transition : 319.90610;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_8) {
 values("120.65,118.87,117.09,113.67,107.22,97.15,83.22,63.97",\
 "122.27,120.49,118.71,115.29,108.84,98.77,84.83,65.59",\
 "123.88,122.1,120.32,116.9,110.45,100.37,86.44,67.2",\
 "126.71,124.93,123.15,119.73,113.28,103.21,89.28,70.03",\
 "131.3,129.52,127.74,124.32,117.87,107.8,93.87,74.62",\
 "137.39,135.61,133.83,130.4,123.96,113.88,99.95,80.71",\
 "145.47,143.69,141.91,138.48,132.04,121.96,108.03,88.79",\
 "155.72,153.94,152.16,148.74,142.29,132.22,118.29,99.04");
        }
        fall_constraint(template_8) {
 values("160.84,159.26,157.69,154.22,147.64,135.87,119.86,98.78",\
 "162.46,160.88,159.3,155.84,149.26,137.49,121.48,100.4",\
 "164.07,162.49,160.91,157.45,150.87,139.1,123.09,102.01",\
 "166.9,165.32,163.75,160.28,153.7,141.93,125.92,104.84",\
 "171.49,169.91,168.34,164.87,158.29,146.52,130.51,109.43",\
 "177.57,176,174.42,170.96,164.38,152.61,136.6,115.52",\
 "185.65,184.08,182.5,179.04,172.46,160.69,144.68,123.6",\
 "195.91,194.33,192.76,189.29,182.71,170.94,154.93,133.85");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_8) {
 values("-24.08,-22.11,-20.15,-16.36,-9.22,2.04,17.82,39.53",\
 "-25.54,-23.57,-21.61,-17.82,-10.69,0.58,16.35,38.06",\
 "-27,-25.03,-23.06,-19.28,-12.14,-0.88,14.9,36.61",\
 "-29.57,-27.6,-25.63,-21.85,-14.71,-3.45,12.33,34.04",\
 "-33.73,-31.76,-29.8,-26.01,-18.88,-7.61,8.16,29.87",\
 "-39.24,-37.28,-35.31,-31.52,-24.39,-13.13,2.65,24.36",\
 "-46.56,-44.59,-42.62,-38.84,-31.7,-20.44,-4.66,17.05",\
 "-55.82,-53.86,-51.89,-48.1,-40.97,-29.71,-13.93,7.78");
        }
        fall_constraint(template_8) {
 values("-51.49,-49.75,-48.01,-44.19,-36.9,-24.08,-6.79,15.67",\
 "-52.95,-51.21,-49.47,-45.65,-38.36,-25.55,-8.25,14.21",\
 "-54.41,-52.67,-50.93,-47.11,-39.82,-27,-9.71,12.75",\
 "-56.98,-55.24,-53.5,-49.68,-42.39,-29.57,-12.28,10.18",\
 "-61.14,-59.4,-57.66,-53.84,-46.55,-33.74,-16.44,6.02",\
 "-66.65,-64.92,-63.17,-59.35,-52.06,-39.25,-21.95,0.51",\
 "-73.97,-72.23,-70.49,-66.66,-59.38,-46.56,-29.26,-6.81",\
 "-83.23,-81.5,-79.75,-75.93,-68.64,-55.83,-38.53,-16.07");
        }
      }
    }
    pin("db_ready") {
      direction : output;
      capacitance : 5.4179;
      rise_capacitance : 5.417894;
      rise_capacitance_range (5.417894, 5.417894);
      fall_capacitance : 5.417894;
      fall_capacitance_range (5.417894, 5.417894);
      max_transition : 320.00000;
      max_capacitance : 92.16000;
      timing() {
        related_pin : "host_clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_9) {
 values("455.53,479.24,520.79,602.38,764.77",\
 "461.16,484.87,526.42,608.01,770.4",\
 "465.43,489.14,530.69,612.28,774.67",\
 "471.13,494.84,536.4,617.98,780.37",\
 "478.38,502.09,543.65,625.24,787.62",\
 "487.48,511.19,552.75,634.34,796.72");
        }
        rise_transition(template_10) {
 values("48.23,51.06,103.09,208.95,421.4,846.51");
        }
        cell_fall(template_11) {
 values("450.32,468.98,563.09,686.7",\
 "455.94,474.61,568.72,692.33",\
 "460.21,478.88,572.99,696.6",\
 "465.92,484.58,578.69,702.31",\
 "473.17,491.84,585.95,709.56",\
 "482.27,500.94,595.04,718.66");
        }
        fall_transition(template_10) {
 values("38.6,40.66,81.76,166.25,336.13,676.67");
        }
      }
      timing() {
        related_pin : "host_clk";
        timing_type : rising_edge;
        cell_rise(template_9) {
 values("476.19,499.89,541.44,623.03,785.42",\
 "481.8,505.5,547.05,628.64,791.03",\
 "486.06,509.76,551.31,632.9,795.28",\
 "491.75,515.46,557,638.59,800.98",\
 "499.02,522.72,564.27,645.86,808.25",\
 "508.14,531.84,573.39,654.98,817.36");
        }
        rise_transition(template_10) {
 values("48.26,51.09,103.11,208.97,421.4,846.51");
        }
        cell_fall(template_11) {
 values("471.13,489.78,583.87,707.47",\
 "476.74,495.39,589.48,713.08",\
 "480.99,499.65,593.73,717.33",\
 "486.69,505.35,599.43,723.03",\
 "493.96,512.61,606.7,730.3",\
 "503.07,521.73,615.81,739.41");
        }
        fall_transition(template_10) {
 values("38.62,40.67,81.77,166.26,336.14,676.67");
        }
      }
    }
    pin("hw_valid") {
      direction : output;
      capacitance : 3.8453;
      rise_capacitance : 3.845267;
      rise_capacitance_range (3.845267, 3.845267);
      fall_capacitance : 3.845267;
      fall_capacitance_range (3.845267, 3.845267);
      max_transition : 320.00000;
      max_capacitance : 92.16000;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_17) {
 values("470.95,499.1,619.46,779.17",\
 "476.73,504.88,625.24,784.95",\
 "481.11,509.26,629.62,789.33",\
 "486.91,515.06,635.42,795.13",\
 "494.61,522.76,643.12,802.83",\
 "504.36,532.51,652.87,812.58");
        }
        rise_transition(template_18) {
 values("36.41,51.73,100.1,198.21,395.07,789.37");
        }
        cell_fall(template_19) {
 values("462.37,468.42,484.47,574.05,692.76",\
 "468.15,474.2,490.25,579.82,698.53",\
 "472.53,478.58,494.63,584.21,702.92",\
 "478.33,484.38,500.43,590.01,708.72",\
 "486.03,492.08,508.13,597.71,716.41",\
 "495.78,501.83,517.88,607.46,726.17");
        }
        fall_transition(template_18) {
 values("29.52,40.99,78.01,153.28,304.85,608.66");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_17) {
 values("526.83,554.99,675.35,835.06",\
 "532.6,560.77,681.12,840.83",\
 "536.97,565.14,685.49,845.2",\
 "542.77,570.93,691.28,850.99",\
 "550.46,578.63,698.98,858.69",\
 "560.22,588.39,708.74,868.45");
        }
        rise_transition(template_18) {
 values("36.5,51.8,100.13,198.23,395.08,789.38");
        }
        cell_fall(template_19) {
 values("487.89,493.95,510.02,599.58,718.27",\
 "493.66,499.72,515.79,605.35,724.04",\
 "498.03,504.1,520.16,609.73,728.41",\
 "503.82,509.89,525.96,615.52,734.2",\
 "511.52,517.58,533.65,623.21,741.9",\
 "521.28,527.35,543.42,632.98,751.66");
        }
        fall_transition(template_18) {
 values("29.64,41.08,78.06,153.28,304.87,608.67");
        }
      }
    }
  }
}
