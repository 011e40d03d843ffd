"""Sketch-size LEF and Liberty of omb_slice for the top before the slice writes its abstract (estimates)."""
import sys
from pathlib import Path

out = Path(sys.argv[1])
WIDTH, HEIGHT = 86.4, 138.24
JOB_BITS = 243

ports = [  # bottom to top on the east edge
    ("result_valid", "output", 1), ("result_tag", "output", 5), ("result_word", "output", 64),
    ("credit", "output", 1), ("conflict", "output", 2),
    ("job_valid", "input", 1), ("job_data", "input", JOB_BITS),
    ("clk", "input", 1), ("rst_n", "input", 1), ("scan_en", "input", 1), ("test_mode", "input", 1),
    ("scan_in", "input", 8), ("scan_out", "output", 8),
    ("fill_valid", "input", 1), ("fill_buffer", "input", 1), ("fill_beat", "input", 7), ("fill_data", "input", 256),
]
bits = [(name, direction, f"{name}[{i}]" if width > 1 else name) for name, direction, width in ports for i in range(width)]

pitch = 0.192
first = round((HEIGHT - pitch * len(bits)) / 2 / 0.048) * 0.048 + 0.012
band = (HEIGHT / 3, 2 * HEIGHT / 3)

lef = ["VERSION 5.8 ;", "BUSBITCHARS \"[]\" ;", "DIVIDERCHAR \"/\" ;", "", "MACRO omb_slice", "  CLASS BLOCK ;",
       "  ORIGIN 0 0 ;", "  FOREIGN omb_slice 0 0 ;", f"  SIZE {WIDTH:.3f} BY {HEIGHT:.3f} ;", "  SYMMETRY X Y ;"]
for index, (_, direction, bit) in enumerate(bits):
    y = first + index * pitch
    lef += [f"  PIN {bit}", f"    DIRECTION {direction.upper()} ;", "    USE SIGNAL ;", "    PORT",
            "      LAYER M4 ;", f"        RECT {WIDTH - 0.48:.3f} {y - 0.012:.3f} {WIDTH:.3f} {y + 0.012:.3f} ;",
            "    END", f"  END {bit}"]

straps = {"VDD": [], "VSS": []}
for k in range(16):
    for net, offset in (("VDD", 2.16), ("VSS", 6.48)):
        y = offset + 8.64 * k
        if 0.5 < y < HEIGHT - 0.5 and not (band[0] - 0.5 < y < band[1] + 0.5):
            straps[net].append(y)
for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
    lef += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", "      LAYER M6 ;"]
    lef += [f"        RECT 0.000 {y - 0.144:.3f} {WIDTH:.3f} {y + 0.144:.3f} ;" for y in straps[net]]
    lef += ["    END", f"  END {net}"]

lef += ["  OBS"]
for layer in ("M1", "M2", "M3", "M5"):
    lef += [f"    LAYER {layer} ;", f"      RECT 0.000 0.000 {WIDTH:.3f} {HEIGHT:.3f} ;"]
lef += ["    LAYER M4 ;", f"      RECT 0.000 0.000 {WIDTH - 0.6:.3f} {HEIGHT:.3f} ;"]
edges = sorted([0.0, *[y + s * 0.244 for net in straps for y in straps[net] for s in (-1, 1)], band[0], band[1], HEIGHT])
lef += ["    LAYER M6 ;"]
cuts = sorted(y for net in straps for y in straps[net])
for low, high in ((0.0, band[0]), (band[1], HEIGHT)):
    inside = [y for y in cuts if low < y < high]
    bottom = low
    for y in inside:
        if y - 0.244 - bottom > 0.064:
            lef += [f"      RECT 0.000 {bottom:.3f} {WIDTH:.3f} {y - 0.244:.3f} ;"]
        bottom = y + 0.244
    if high - bottom > 0.064:
        lef += [f"      RECT 0.000 {bottom:.3f} {WIDTH:.3f} {high:.3f} ;"]
lef += ["  END", "END omb_slice", "", "END LIBRARY", ""]
(out / "omb_slice.lef").write_text("\n".join(lef))

corners = {"slow": dict(voltage=0.63, temperature=100, clock_to_output=120.0, slope=2.0, setup=35.0, hold=8.0),
           "typ": dict(voltage=0.70, temperature=0, clock_to_output=80.0, slope=1.2, setup=22.0, hold=10.0),
           "fast": dict(voltage=0.77, temperature=25, clock_to_output=55.0, slope=0.8, setup=15.0, hold=12.0)}
for corner, c in corners.items():
    lib = [f"library (omb_slice_{corner}) {{", "  delay_model : table_lookup ;", "  time_unit : \"1ps\" ;",
           "  voltage_unit : \"1V\" ;", "  current_unit : \"1mA\" ;", "  capacitive_load_unit (1, ff) ;",
           "  pulling_resistance_unit : \"1kohm\" ;", "  leakage_power_unit : \"1pW\" ;",
           f"  nom_process : 1 ;", f"  nom_temperature : {c['temperature']} ;", f"  nom_voltage : {c['voltage']} ;",
           "  input_threshold_pct_rise : 50 ;", "  input_threshold_pct_fall : 50 ;",
           "  output_threshold_pct_rise : 50 ;", "  output_threshold_pct_fall : 50 ;",
           "  slew_lower_threshold_pct_rise : 10 ;", "  slew_lower_threshold_pct_fall : 10 ;",
           "  slew_upper_threshold_pct_rise : 90 ;", "  slew_upper_threshold_pct_fall : 90 ;",
           "  default_max_transition : 320 ;",
           "  lu_table_template (load_3) {", "    variable_1 : total_output_net_capacitance ;", "    index_1 (\"1, 10, 50\") ;", "  }"]
    for name, direction, width in ports:
        if width > 1:
            lib += [f"  type ({name}_bus) {{", "    base_type : array ;", "    data_type : bit ;", f"    bit_width : {width} ;",
                    f"    bit_from : {width - 1} ;", "    bit_to : 0 ;", "    downto : true ;", "  }"]
    lib += ["  cell (omb_slice) {", f"    area : {WIDTH * HEIGHT:.4f} ;", "    is_macro_cell : true ;", "    dont_use : true ;"]
    for name, direction, width in ports:
        body = [f"      direction : {direction} ;"]
        if name == "clk":
            body += ["      clock : true ;", "      capacitance : 8.0 ;"]
        elif direction == "input":
            body += ["      capacitance : 1.0 ;"]
            for kind, value in (("setup_rising", c["setup"]), ("hold_rising", c["hold"])):
                body += ["      timing () {", "        related_pin : \"clk\" ;", f"        timing_type : {kind} ;",
                         f"        rise_constraint (scalar) {{ values (\"{value}\") ; }}",
                         f"        fall_constraint (scalar) {{ values (\"{value}\") ; }}", "      }"]
        else:
            delays = ", ".join(f"{c['clock_to_output'] + c['slope'] * load:.1f}" for load in (1, 10, 50))
            slews = ", ".join(f"{8 + 1.5 * load:.1f}" for load in (1, 10, 50))
            body += ["      max_capacitance : 50 ;", "      timing () {", "        related_pin : \"clk\" ;",
                     "        timing_type : rising_edge ;"]
            for table, values in (("cell_rise", delays), ("cell_fall", delays), ("rise_transition", slews), ("fall_transition", slews)):
                body += [f"        {table} (load_3) {{ values (\"{values}\") ; }}"]
            body += ["      }"]
        if width > 1:
            lib += [f"    bus ({name}) {{", f"      bus_type : {name}_bus ;", *body, "    }"]
        else:
            lib += [f"    pin ({name}) {{", *body, "    }"]
    lib += ["  }", "}", ""]
    (out / f"omb_slice_{corner}.lib").write_text("\n".join(lib))
print(len(bits), "signal pins")
