// In the chip this TAP is one link of the daisy chain from the chip's TDI
// to its TDO. Every IR scan of the chain counts its 4 instruction bits, and
// every DR scan counts 1 bit for it while it holds BYPASS.

Module trk_top {
  TCKPort tap_tck;
  TMSPort tap_tms;
  TRSTPort tap_trst_n;
  ScanInPort tap_tdi;
  ScanOutPort tap_tdo { Source ir_mux; }

  Instance u_fsm Of trk_tap_fsm {
    InputPort tck = tap_tck;
    InputPort tms = tap_tms;
    InputPort trst = tap_trst_n;
  }

  Enum trk_instruction {
    IDCODE = 4'b0001;
    MBIST_CTRL = 4'b1000;
    MBIST_STAT = 4'b1001;
    BYPASS = 4'b1111;
  }

  Enum trk_mbist_mode {
    two_groups = 2'd0;
    partition = 2'd1;
    top = 2'd2;
    all = 2'd3;
  }

  ScanRegister IR[3:0] {
    ScanInSource tap_tdi;
    CaptureSource 4'b0001;
    ResetValue 4'b0001;
    RefEnum trk_instruction;
  }

  ScanMux ir_mux SelectedBy u_fsm.ir_select {
    1'b0 : dr_mux;
    1'b1 : IR[0];
  }

  // unlisted instructions select BYPASS
  ScanMux dr_mux SelectedBy IR {
    4'b0001 : IDCODE[0];
    4'b1000 : MBIST_CTRL[0];
    4'b1001 : MBIST_STAT[0];
    4'b1111 : BYPASS;
    4'b0000 : BYPASS;
    4'b0010 : BYPASS;
    4'b0011 : BYPASS;
    4'b0100 : BYPASS;
    4'b0101 : BYPASS;
    4'b0110 : BYPASS;
    4'b0111 : BYPASS;
    4'b1010 : BYPASS;
    4'b1011 : BYPASS;
    4'b1100 : BYPASS;
    4'b1101 : BYPASS;
    4'b1110 : BYPASS;
  }

  // the manufacturer field is zero until the chip integrator sets it
  ScanRegister IDCODE[31:0] {
    ScanInSource tap_tdi;
    CaptureSource 32'h17A4C001;
  }
  Alias id_version[3:0] = IDCODE[31:28];
  Alias id_part[15:0] = IDCODE[27:12];
  Alias id_manufacturer[10:0] = IDCODE[11:1];

  ScanRegister BYPASS {
    ScanInSource tap_tdi;
    CaptureSource 1'b0;
  }

  // Update-DR with ctrl_start set starts a test, so every other scan of
  // this register shifts in zeros.
  ScanRegister MBIST_CTRL[2:0] {
    ScanInSource tap_tdi;
    DefaultLoadValue 3'b000;
  }
  Alias ctrl_start = MBIST_CTRL[0];
  Alias ctrl_mode[1:0] = MBIST_CTRL[2:1] { RefEnum trk_mbist_mode; }

  ScanRegister MBIST_STAT[17:0] {
    ScanInSource tap_tdi;
    CaptureSource u_mbist.fail, u_mbist.passed, u_mbist.done;
    DefaultLoadValue 18'h00000;
  }
  Alias stat_done = MBIST_STAT[0];
  Alias stat_passed = MBIST_STAT[1];
  Alias stat_fail[15:0] = MBIST_STAT[17:2];
  Alias fail_code_p0_0 = MBIST_STAT[2];
  Alias fail_code_p0_1 = MBIST_STAT[3];
  Alias fail_code_p1_0 = MBIST_STAT[4];
  Alias fail_code_p1_1 = MBIST_STAT[5];
  Alias fail_code_p2_0 = MBIST_STAT[6];
  Alias fail_code_p2_1 = MBIST_STAT[7];
  Alias fail_code_p3_0 = MBIST_STAT[8];
  Alias fail_code_p3_1 = MBIST_STAT[9];
  Alias fail_snap_b0_e1 = MBIST_STAT[10];
  Alias fail_snap_b0_l5 = MBIST_STAT[11];
  Alias fail_snap_b1_e1 = MBIST_STAT[12];
  Alias fail_snap_b1_l5 = MBIST_STAT[13];
  Alias fail_chip_p0 = MBIST_STAT[14];
  Alias fail_chip_p1 = MBIST_STAT[15];
  Alias fail_chip_p2 = MBIST_STAT[16];
  Alias fail_chip_p3 = MBIST_STAT[17];

  Instance u_mbist Of trk_mbist {
    InputPort start = MBIST_CTRL[0];
    InputPort mode = MBIST_CTRL[2:1];
  }
}

Module trk_tap_fsm {
  TCKPort tck;
  TMSPort tms;
  TRSTPort trst;
  ToIRSelectPort ir_select;
}

Module trk_mbist {
  DataInPort start;
  DataInPort mode[1:0];
  DataOutPort done;
  DataOutPort passed;
  DataOutPort fail[15:0];
}
