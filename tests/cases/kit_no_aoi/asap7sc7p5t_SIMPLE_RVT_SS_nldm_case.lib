library (kit_no_aoi) {
  cell (INVx1_ASAP7_75t_R) {
  }
  cell (OAI21xp5_ASAP7_75t_R) {
  }
  cell (O2A1O1Ixp33_ASAP7_75t_L) {
  }
  cell (DFFHQNx1_ASAP7_75t_L) {
  }
  cell (SDFHx1_ASAP7_75t_SL) {
  }
}
