# Revision B's layout against revision A's, for LANES = 2. The cells under
# except are the ECO's own, as its report (eco.rpt) lists them. The antenna
# diodes that it removes are listed apart there: sign-off counts no diode as a
# change, so none is named here.
[frozen]
start = "$build/trk_top/final/trk_top.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "rebuffer117300", "u_regs._1215_",
    "u_regs._1216_", "u_regs._1232_", "u_regs._1235_", "u_regs._1236_", "u_regs._1255_", "u_regs._1275_",
    "u_regs._1276_", "u_regs._1277_", "u_regs._1300_", "u_regs._1309_", "u_regs._1310_", "u_regs._1311_",
    "u_regs._1313_", "u_regs._1315_", "u_regs._1317_", "u_regs._1380_", "u_regs._1384_", "u_regs._1385_",
    "u_regs._1386_", "u_regs._1387_", "u_regs._1389_", "u_regs._2388_", "u_regs._2389_", "u_regs._2390_",
]
reason = "revision B is a functional ECO on revision A's routed top, which moves no port, pin, outline, placed cell or clock cell; it removes the gates, buffers and antenna diodes of the changed registers' old logic that nothing reads any more, and its new registers are spare flops of the base, already sinks of the clock tree"
