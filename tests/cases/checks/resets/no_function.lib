/* A view whose OR gate has no function, with the tie cell that the cases need */
library (no_function) {
  cell (TIEHIx1_ASAP7_75t_R) {
    pin (H) {
      direction : output;
      function : "1";
    }
  }
  cell (OR2x2_ASAP7_75t_R) {
    pin (A) {
      direction : input;
    }
    pin (B) {
      direction : input;
    }
    pin (Y) {
      direction : output;
    }
  }
}
