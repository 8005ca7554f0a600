library (sram_power_case) {
  capacitive_load_unit (1, pf);
  voltage_unit : "1V";
  cell (RM_IHPSG13_1P_512x32_c2_bm_bist) {
    pin (A_CLK) {
      direction : input;
      clock : true
      internal_power () {
        when : "!A_MEN & !A_WEN & !A_REN";
        rise_power ("scalar") { values (0); }
        fall_power ("scalar") { values (0); }
      }
      internal_power () {
        when : "A_MEN & !A_WEN & A_REN";
        rise_power ("scalar") { values (30.0); }
        fall_power ("scalar") { values (0); }
      }
      internal_power () {
        when : "A_MEN & A_WEN & !A_REN";
        rise_power ("scalar") { values (40.0); }
        fall_power ("scalar") { values (0); }
      }
      internal_power () {
        when : "A_MEN & A_WEN & A_REN";
        rise_power ("scalar") { values (45.0); }
        fall_power ("scalar") { values (5.0); }
      }
      internal_power () {
        when : "A_MEN & !A_WEN & !A_REN";
        rise_power ("scalar") { values (0); }
        fall_power ("scalar") { values (0); }
      }
      internal_power () {
        when : "!A_MEN & (A_WEN | A_REN)"
        rise_power ("scalar") { values (1.0); }
        fall_power ("scalar") { values (0); }
      }
    }
    pin (A_BIST_CLK) {
      direction : input;
      internal_power () {
        when : "!(A_BIST_MEN & (A_BIST_WEN | A_BIST_REN))";
        rise_power ("scalar") { values (0); }
        fall_power ("scalar") { values (0); }
      }
      internal_power () {
        when : "A_BIST_MEN A_BIST_REN A_BIST_WEN'";
        rise_power ("scalar") { values (20.0); }
        fall_power ("scalar") { values (0); }
      }
      internal_power () {
        when : "A_BIST_MEN * A_BIST_WEN";
        rise_power ("scalar") { values (25.0); }
        fall_power ("scalar") { values (0); }
      }
    }
  }
}
