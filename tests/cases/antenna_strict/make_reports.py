#!/usr/bin/env python3
from pathlib import Path

METALS = {"Metal1": "m1", "Metal2": "m2", "Metal3": "m3", "Metal4": "m4", "Metal5": "m5",
          "TopMetal1": "tm1", "TopMetal2": "tm2"}
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
HERE = Path(__file__).parent


def rules():
    found = [("Ant.a", "poly ratio: 200.0"), ("Ant.c", "contact ratio: 20.0")]
    for metal in METALS:
        found.append((f"Ant.b_{metal}", f"cumulative {metal} ratio, no diode = 200.0."))
        found.append((f"Ant.e_{metal}", f"cumulative {metal} ratio, diode = 20000.0."))
    for via in VIAS:
        found.append((f"Ant.d_{via}", f"cumulative {via} ratio, no diode = 20.0."))
        found.append((f"Ant.f_{via}", f"cumulative {via} ratio, diode = 500.0."))
    return found + [("Ant.g", "diode size: 0.16"), ("Ant.h", "dantenna in NWell"), ("Ant.i", "dpantenna in PWell")]


def item(rule, cell, polygon, ratios):
    values = [f"    <value>polygon: ({polygon})</value>"]
    values += [f"    <value>[#{name}] float: {value}</value>" for name, value in ratios.items()]
    return ["  <item>", f"   <category>'{rule}'</category>", f"   <cell>{cell}</cell>",
            "   <multiplicity>1</multiplicity>", "   <values>", *values, "   </values>", "  </item>"]


# one item for each metal step at which the running sum has reached half of the deck's limit
def net_items(cell, polygon, ratios):
    lines = []
    total = 0.0
    for metal, short in METALS.items():
        total += ratios.get(f"{short}_ratio", 0.0)
        if total >= 100:
            lines += item(f"Ant.b_{metal}", cell, polygon, ratios)
    return lines


def report():
    lines = ['<?xml version="1.0" encoding="utf-8"?>', "<!-- written by make_reports.py -->",
             "<report-database>", " <top-cell>dsl_master</top-cell>", " <categories>"]
    for name, text in rules():
        lines += ["  <category>", f"   <name>{name}</name>", f"   <description>{text}</description>", "  </category>"]
    lines += [" </categories>", " <cells>",
              "  <cell>", "   <name>dsl_master</name>", "   <references>", "   </references>", "  </cell>",
              "  <cell>", "   <name>dsl_partition</name>", "   <references>"]
    for trans in ["r0 *1 100,200", "m90 *1 1500,200"]:
        lines += ["    <ref>", "     <parent>dsl_master</parent>", f"     <trans>{trans}</trans>", "    </ref>"]
    lines += ["   </references>", "  </cell>", " </cells>", " <items>"]

    # a top net into a partition, over the allowance from Metal3 on, a net inside the partition within
    # it, and a top net under the deck's limit
    lines += net_items("dsl_master", "640,90;640,90.5;640.13,90.5;640.13,90",
                       {"m1_ratio": 10.0, "m2_ratio": 20.0, "m3_ratio": 201.5, "m4_ratio": 0.0})
    lines += net_items("dsl_partition", "10,20;10,20.5;10.2,20.5;10.2,20", {"m1_ratio": 4.0, "m2_ratio": 206.0})
    lines += net_items("dsl_master", "80,60;80,60.5;80.2,60.5;80.2,60", {"m4_ratio": 150.0})
    lines += [" </items>", "</report-database>", ""]
    return "\n".join(lines)


text = report()
(HERE / "ratio_over_limit" / "antenna.lyrdb").write_text(text)

# a run cut short while it wrote its rules
(HERE / "unreadable_report" / "antenna.lyrdb").write_text(text[:text.index("   <name>Ant.b_Metal4")])
