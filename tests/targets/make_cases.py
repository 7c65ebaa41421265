#!/usr/bin/env python3
"""Small layouts and netlists named like the design's, each good or with one fault, for the target scripts."""

import os
import sys

PORTS = 4


def port_netlist(skewed):
    lines = ["module lle_port (core_clk, rx_clk_full, rx_clk_half, tx_clk_full, tx_clk_half, scan_clk,",
             "  scan_mode, req_in, req_out, cfg_rx, cfg_tx);",
             "  input core_clk, rx_clk_full, rx_clk_half, tx_clk_full, tx_clk_half, scan_clk, scan_mode, req_in;",
             "  input [1:0] cfg_rx;",
             "  input [1:0] cfg_tx;",
             "  output req_out;",
             "  wire scan_n, core_b, rx_clk, tx_clk, rx_b, tx_b;",
             "  INVx1_ASAP7_75t_R u_scan_inv (.A(scan_mode), .Y(scan_n));"]
    for side in ("rx", "tx"):
        lines += [
            "  wire %s_full_en, %s_half_en;" % (side, side),
            "  DFFHQNx1_ASAP7_75t_R \\u_%s_clkmux.u_full_stage2  (.CLK(%s_clk_full), .D(scan_mode), .QN(%s_full_en));"
            % (side, side, side),
            "  DFFHQNx1_ASAP7_75t_R \\u_%s_clkmux.u_half_stage2  (.CLK(%s_clk_half), .D(scan_mode), .QN(%s_half_en));"
            % (side, side, side),
            "  AO22x2_ASAP7_75t_R \\u_%s_clkmux.u_scan_mux  (.A1(%s_clk_full), .A2(scan_n), .B1(scan_clk), .B2(scan_mode),"
            " .Y(%s_clk));" % (side, side, side),
            "  BUFx4f_ASAP7_75t_R %s_root (.A(%s_clk), .Y(%s_b));" % (side, side, side)]
    lines.append("  BUFx4f_ASAP7_75t_R core_root (.A(core_clk), .Y(core_b));")

    # four registers a tree; in the skewed copy the last receive register hangs behind a buffer chain
    for side, first in (("rx", "cfg_rx[0]"), ("tx", "cfg_tx[0]"), ("core", "req_in")):
        data = first
        for index in range(4):
            clock = "%s_b" % side
            if skewed and side == "rx" and index == 3:
                clock = "late_clk_11"
                previous = "rx_b"
                for stage in range(12):
                    lines.append("  wire late_clk_%d;" % stage)
                    lines.append("  BUFx2_ASAP7_75t_R late_%d (.A(%s), .Y(late_clk_%d));" % (stage, previous, stage))
                    previous = "late_clk_%d" % stage
            lines.append("  wire %s_q%d;" % (side, index))
            lines.append("  DFFHQNx1_ASAP7_75t_R %s_reg%d (.CLK(%s), .D(%s), .QN(%s_q%d));"
                         % (side, index, clock, data, side, index))
            data = "%s_q%d" % (side, index)
    # a receive-to-core crossing, as the request FIFO has
    lines += ["  wire cross_q;",
              "  DFFHQNx1_ASAP7_75t_R cross_reg (.CLK(core_b), .D(rx_q1), .QN(cross_q));",
              "  assign req_out = core_q3;",
              "endmodule", ""]
    return "\n".join(lines)


def top_netlist(slow):
    ports = ["core_clk", "scan_clk", "scan_mode", "in_data", "out_data"]
    for port in range(PORTS):
        ports += ["p%d_%s_clk_%s" % (port, side, rate) for side in ("rx", "tx") for rate in ("full", "half")]
    lines = ["module lle_top (%s);" % ", ".join(ports),
             "  input %s;" % ", ".join(name for name in ports if name != "out_data"),
             "  output out_data;",
             "  wire scan_n, core_m, core_a, core_b, zero;",
             "  TIELOx1_ASAP7_75t_R tie (.L(zero));",
             "  INVx1_ASAP7_75t_R \\u_core_clk_mux.u_scan_inv  (.A(scan_mode), .Y(scan_n));",
             "  AO22x2_ASAP7_75t_R \\u_core_clk_mux.u_scan_mux  (.A1(core_clk), .A2(scan_n), .B1(scan_clk),"
             " .B2(scan_mode), .Y(core_m));",
             "  BUFx4f_ASAP7_75t_R core_root (.A(core_m), .Y(core_a));",
             # the top's registers sit one buffer deeper, level with the partitions' own root buffer
             "  BUFx4f_ASAP7_75t_R core_leaf (.A(core_a), .Y(core_b));"]
    data = "in_data"
    for port in range(PORTS):
        lines.append("  wire send_%d, back_%d;" % (port, port))
        lines.append("  DFFHQNx1_ASAP7_75t_R send_reg%d (.CLK(core_b), .D(%s), .QN(send_%d));" % (port, data, port))
        into = "send_%d" % port
        if slow and port == 0:
            # 40 buffers between a top register and the partition: far over one core period
            for stage in range(40):
                lines.append("  wire slow_%d;" % stage)
                lines.append("  BUFx2_ASAP7_75t_R slow_buf%d (.A(%s), .Y(slow_%d));" % (stage, into, stage))
                into = "slow_%d" % stage
        lines.append(
            "  lle_port u_port%d (.core_clk(core_a), .rx_clk_full(p%d_rx_clk_full), .rx_clk_half(p%d_rx_clk_half),"
            " .tx_clk_full(p%d_tx_clk_full), .tx_clk_half(p%d_tx_clk_half), .scan_clk(scan_clk), .scan_mode(scan_mode),"
            " .req_in(%s), .req_out(back_%d), .cfg_rx({zero, send_%d}), .cfg_tx({zero, send_%d}));"
            % (port, port, port, port, port, into, port, port, port))
        data = "back_%d" % port
    lines += ["  wire last_q;",
              "  DFFHQNx1_ASAP7_75t_R last_reg (.CLK(core_b), .D(%s), .QN(last_q));" % data,
              "  assign out_data = last_q;",
              "endmodule", ""]
    return "\n".join(lines)


def spef(design, net, driver):
    # one unloaded net, the other wires keep zero parasitics
    return "\n".join(['*SPEF "IEEE 1481-1998"', '*DESIGN "%s"' % design, '*DATE ""', '*VENDOR ""', '*PROGRAM ""',
                      '*VERSION ""', '*DESIGN_FLOW ""', "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER []",
                      "*T_UNIT 1 NS", "*C_UNIT 1 PF", "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", "",
                      "*D_NET %s 0.0005" % net, "*CONN", "*I %s O" % driver, "*CAP", "1 %s 0.0005" % driver,
                      "*END", ""])


def kit_size(lef_dir, cell):
    with open(os.path.join(lef_dir, "asap7sc7p5t_28_R_1x_220121a.lef")) as lef:
        inside = False
        for line in lef:
            words = line.split()
            if words[:2] == ["MACRO", cell]:
                inside = True
            elif inside and words[:1] == ["SIZE"]:
                return float(words[1]), float(words[3])
    raise SystemExit("no %s in the kit's LEF" % cell)


def layout(design, rows, sites, components):
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN %s ;" % design,
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( %d %d ) ;" % (sites * 54 + 4320, rows * 270 + 2160)]
    for row in range(rows):
        lines.append("ROW ROW_%d asap7sc7p5t 2160 %d %s DO %d BY 1 STEP 54 0 ;"
                     % (row, 1080 + 270 * row, "N" if row % 2 == 0 else "FS", sites))
    lines.append("COMPONENTS %d ;" % len(components))
    for name, master, x, y in components:
        lines.append("    - %s %s + PLACED ( %d %d ) N ;" % (name, master, x, y))
    lines += ["END COMPONENTS", "END DESIGN", ""]
    return "\n".join(lines)


def port_layout(lef_dir, utilization, slvt_share):
    rows, sites = 20, 200
    width, height = kit_size(lef_dir, "INVx1_ASAP7_75t_R")
    count = int(round(utilization * rows * sites * 0.054 * 0.27 / (width * height)))
    components = [("TAP_%d" % row, "TAPCELL_ASAP7_75t_R", 2160, 1080 + 270 * row) for row in range(rows)]
    slvt = int(round(slvt_share * count))
    for index in range(count):
        flavor = "SL" if index < slvt else "R"
        components.append(("cell_%d" % index, "INVx1_ASAP7_75t_%s" % flavor, 2160, 1080))
    components.append(("fill_0", "FILLERxp5_ASAP7_75t_R", 2160, 1080))
    return layout("lle_port", rows, sites, components)


def top_layout(channel_um):
    width_um = 20.0
    components = []
    for port in range(PORTS):
        x = 1296 + int(round(port * (width_um + channel_um) * 1000))
        components.append(("u_port%d" % port, "lle_port", x, 1350))
    components.append(("top_cell", "BUFx2_ASAP7_75t_R", 2160, 30000))
    return layout("lle_top", 200, 2000, components)


def port_abstract():
    return "\n".join(["VERSION 5.8 ;", "MACRO lle_port", "  CLASS BLOCK ;", "  ORIGIN 0 0 ;",
                      "  SIZE 20.0 BY 10.0 ;", "END lle_port", "END LIBRARY", ""])


# transitions of the clock tree tables, as in the partition's views: the last is the pin's limit
TREE_SLEWS_PS = (0.0, 5.0, 10.0, 20.0, 40.0, 80.0, 160.0, 314.8)


def port_view(core_ps, port_ps, core_table=None):
    """A timing view of the small partition with the given clock tree delays. core_table gives
    the core clock's delays in ps at the transitions of TREE_SLEWS_PS instead of core_ps."""
    def table(tree_ps):
        if isinstance(tree_ps, (list, tuple)):
            return '(clock_tree) { values ("%s"); }' % ",".join("%.1f" % value for value in tree_ps)
        return '(scalar) { values ("%.1f"); }' % tree_ps

    def pin(name, direction, tree_ps=None):
        lines = ['    pin ("%s") {' % name, "      direction : %s;" % direction, "      capacitance : 1.0;"]
        if tree_ps is not None:
            lines.append("      clock : true;")
            for side in ("min", "max"):
                lines += ["      timing () {", "        timing_sense : positive_unate;",
                          "        timing_type : %s_clock_tree_path;" % side,
                          "        cell_rise %s" % table(tree_ps),
                          "        cell_fall %s" % table(tree_ps), "      }"]
        return lines + ["    }"]

    lines = ["library (lle_port_slow) {", "  delay_model : table_lookup;", '  time_unit : "1ps";',
             '  voltage_unit : "1V";', '  current_unit : "1mA";', "  capacitive_load_unit (1,fF);",
             '  pulling_resistance_unit : "1kohm";', "  leakage_power_unit : 1pW;", "  nom_process : 1.0;",
             "  nom_temperature : 100.0;", "  nom_voltage : 0.63;",
             "  lu_table_template (clock_tree) {", "    variable_1 : input_net_transition;",
             '    index_1 ("%s");' % ",".join("%.1f" % slew for slew in TREE_SLEWS_PS), "  }"]
    for bus in ("cfg_rx", "cfg_tx"):
        lines += ['  type ("%s") {' % bus, "    base_type : array;", "    data_type : bit;", "    bit_width : 2;",
                  "    bit_from : 1;", "    bit_to : 0;", "    downto : true;", "  }"]
    lines += ['  cell ("lle_port") {', "    is_macro_cell : true;"]
    lines += pin("core_clk", "input", core_table if core_table else core_ps)
    for side in ("rx", "tx"):
        lines += pin("%s_clk_full" % side, "input", port_ps)
        lines += pin("%s_clk_half" % side, "input")
    for name in ("scan_clk", "scan_mode", "req_in"):
        lines += pin(name, "input")
    lines += pin("req_out", "output")
    for bus in ("cfg_rx", "cfg_tx"):
        lines += ['    bus ("%s") {' % bus, '      bus_type : "%s";' % bus, "      direction : input;",
                  "      capacitance : 1.0;", "    }"]
    lines += ["  }", "}", ""]
    return "\n".join(lines)


def top_constraints():
    lines = ["create_clock -name core_clk -period 888.889 [get_ports core_clk]"]
    for port in range(PORTS):
        for side in ("rx", "tx"):
            lines.append("create_clock -name p%d_%s_clk -period 888.889 [get_ports {p%d_%s_clk_full p%d_%s_clk_half}]"
                         % (port, side, port, side, port, side))
    lines += ["set_clock_uncertainty -hold 8 [all_clocks]",
              "set_case_analysis 0 [get_ports scan_mode]",
              "set_input_delay -max 300 -clock core_clk [get_ports in_data]",
              "set_input_delay -min 200 -clock core_clk [get_ports in_data]",
              "set_output_delay -max 300 -clock core_clk [get_ports out_data]",
              "set_output_delay -min 0 -clock core_clk [get_ports out_data]", ""]
    return "\n".join(lines)


def port_constraints():
    return "\n".join(["create_clock -name core_clk -period 888.889 [get_ports core_clk]",
                      "create_clock -name rx_clk -period 888.889 [get_ports {rx_clk_full rx_clk_half}]",
                      "create_clock -name tx_clk -period 888.889 [get_ports {tx_clk_full tx_clk_half}]",
                      "set_case_analysis 0 [get_ports scan_mode]",
                      "set_case_analysis 0 [get_pins {u_rx_clkmux.u_half_stage2/QN u_tx_clkmux.u_half_stage2/QN}]",
                      "set_false_path -from [get_clocks rx_clk] -to [get_clocks core_clk]", ""])


def main():
    out, lef_dir = sys.argv[1], sys.argv[2]
    os.makedirs(out, exist_ok=True)
    files = {
        "lle_port.v": port_netlist(False),
        "lle_port_skewed.v": port_netlist(True),
        "lle_top.v": top_netlist(False),
        "lle_top_slow.v": top_netlist(True),
        "lle_port.spef": spef("lle_port", "cross_q", "cross_reg:QN"),
        "lle_top.spef": spef("lle_top", "last_q", "last_reg:QN"),
        "lle_port.full.sdc": port_constraints(),
        "lle_top.full.sdc": top_constraints(),
        "lle_port.lef": port_abstract(),
        "lle_port.slow.lib": port_view(60.0, 50.0),
        "lle_port_ideal.lib": port_view(0.0, 0.0),
        "lle_port_deep.lib": port_view(60.0, 400.0),
        # delays that grow with the transition: read at the pin's, they stay shallow; a view
        # that is deep at every transition fails
        "lle_port_sloped.lib": port_view(60.0, 50.0, (60.0, 60.5, 61.0, 62.0, 64.0, 90.0, 200.0, 400.0)),
        "lle_port_steep.lib": port_view(60.0, 50.0, (300.0, 301.0, 302.0, 304.0, 308.0, 330.0, 400.0, 500.0)),
        "port_floorplan.def": port_layout(lef_dir, 0.54, 0.0),
        "port_final.def": port_layout(lef_dir, 0.57, 0.10),
        "port_crowded.def": port_layout(lef_dir, 0.60, 0.0),
        "port_slvt.def": port_layout(lef_dir, 0.57, 0.40),
        "top.def": top_layout(11.0),
        "top_wide.def": top_layout(13.0),
    }
    for name, text in files.items():
        with open(os.path.join(out, name), "w") as handle:
            handle.write(text)


if __name__ == "__main__":
    main()
