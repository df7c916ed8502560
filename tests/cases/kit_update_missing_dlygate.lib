library (kit_update_case) {
  time_unit : "1ns";
  cell (sg13g2_inv_1) {
    area : 5.4432;
    pin (A) {
      direction : input;
    }
  }
  cell (sg13g2_buf_1) {
    area : 5.4432;
    pin (A) {
      direction : input;
    }
  }
  cell (sg13g2_nand2_1) {
    area : 5.4432;
    pin (A) {
      direction : input;
    }
  }
  cell (sg13g2_nor2_1) {
    area : 5.4432;
    pin (A) {
      direction : input;
    }
  }
  cell (sg13g2_nand2b_1) {
    area : 5.4432;
    pin (A) {
      direction : input;
    }
  }
  cell (sg13g2_nor2b_1) {
    area : 5.4432;
    pin (A) {
      direction : input;
    }
  }
  cell (sg13g2_dlygate4sd1_1) {
    area : 5.4432;
    pin (A) {
      direction : input;
    }
  }
  cell (sg13g2_dlygate4sd2_1) {
    area : 5.4432;
    pin (A) {
      direction : input;
    }
  }
  cell (sg13g2_buf_2) {
    area : 5.4432;
    pin (A) {
      direction : input;
    }
  }
}
