#!/usr/bin/env python3
# Idle-power ratio cases
import json
import os

HERE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "cases", "idle_power")


def report(run, total_mw, macro_mw, layout="layout-a"):
    text = f"{total_mw:.2f} mW on the run test={run}, mode func, corner typ_1p20V_25C"
    return {
        "checks": {"power": {"status": "pass", "items": [{"name": "total", "status": "pass", "text": text}]}},
        "figures": {"power_mw": total_mw, "macro_power_mw": macro_mw, "pad_power_mw": 0.0},
        "inputs": {"build/chios_ofdr/final.def": layout, "tb/tb_chios_ofdr.sv": "bench-a",
                   "constraints/func.sdc": "constraints-a"},
    }


# one good pair and one fault in each bad idle report
cases = {
    "sustained.json": report("sustained", 90.0, 12.0),
    "idle.json": report("idle", 14.0, 6.0),
    "idle_high.json": report("idle", 25.0, 6.0),
    "idle_other_layout.json": report("idle", 14.0, 6.0, layout="layout-b"),
    "idle_wrong_run.json": report("sustained", 14.0, 6.0),
}
cases["idle_no_macro.json"] = report("idle", 14.0, 6.0)
del cases["idle_no_macro.json"]["figures"]["macro_power_mw"]
cases["idle_failed.json"] = report("idle", 14.0, 6.0)
cases["idle_failed.json"]["checks"]["power"]["status"] = "fail"

os.makedirs(HERE, exist_ok=True)
for name, content in cases.items():
    with open(os.path.join(HERE, name), "w") as handle:
        json.dump(content, handle, indent=1)
        handle.write("\n")
    print(f"wrote {name}")
