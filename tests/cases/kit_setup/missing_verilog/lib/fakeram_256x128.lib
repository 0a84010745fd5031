library(fakeram_256x128) {
  cell(fakeram_256x128) {
    area : 1292.76 ;
  }
}
