# Revision B's layout against revision A's, for LANES = 2. The cells under
# except are the ECO's own, as its report (eco.rpt) lists them.
[frozen]
start = "$build/trk_top/final/trk_top.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "rebuffer27053", "u_regs._1239_", "u_regs._1243_", "u_regs._1244_", "u_regs._1259_", "u_regs._1260_",
    "u_regs._1268_", "u_regs._1270_", "u_regs._1271_", "u_regs._1272_", "u_regs._1282_", "u_regs._1289_",
    "u_regs._1290_", "u_regs._1292_", "u_regs._1293_", "u_regs._1295_", "u_regs._1297_", "u_regs._1364_",
    "u_regs._1365_", "u_regs._1366_", "u_regs._1368_", "u_regs._1369_", "u_regs._1372_", "u_regs._2378_",
    "u_regs._2379_", "u_regs._2380_",
]
reason = "revision B is a functional ECO on revision A's routed top, which moves no port, pin, outline, placed cell or clock cell; it removes the gates of the changed registers' old logic that nothing reads any more, and its new registers are spare flops of the base, already sinks of the clock tree"
