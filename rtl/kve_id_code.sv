// Manufacturer code and version of the IDCODE, one programmable cell pair a bit.
module kve_id_code #(
  parameter logic [10:0] JEDEC_ID = 11'h000,
  parameter logic [3:0]  VERSION  = 4'h1
) (
  output logic [10:0] manufacturer,
  output logic [3:0]  version
);

  // Named by the bit's place in the IDCODE register
  kve_id_bit #(.VALUE (JEDEC_ID[0]))  u_bit_1  (.value (manufacturer[0]));
  kve_id_bit #(.VALUE (JEDEC_ID[1]))  u_bit_2  (.value (manufacturer[1]));
  kve_id_bit #(.VALUE (JEDEC_ID[2]))  u_bit_3  (.value (manufacturer[2]));
  kve_id_bit #(.VALUE (JEDEC_ID[3]))  u_bit_4  (.value (manufacturer[3]));
  kve_id_bit #(.VALUE (JEDEC_ID[4]))  u_bit_5  (.value (manufacturer[4]));
  kve_id_bit #(.VALUE (JEDEC_ID[5]))  u_bit_6  (.value (manufacturer[5]));
  kve_id_bit #(.VALUE (JEDEC_ID[6]))  u_bit_7  (.value (manufacturer[6]));
  kve_id_bit #(.VALUE (JEDEC_ID[7]))  u_bit_8  (.value (manufacturer[7]));
  kve_id_bit #(.VALUE (JEDEC_ID[8]))  u_bit_9  (.value (manufacturer[8]));
  kve_id_bit #(.VALUE (JEDEC_ID[9]))  u_bit_10 (.value (manufacturer[9]));
  kve_id_bit #(.VALUE (JEDEC_ID[10])) u_bit_11 (.value (manufacturer[10]));
  kve_id_bit #(.VALUE (VERSION[0]))   u_bit_28 (.value (version[0]));
  kve_id_bit #(.VALUE (VERSION[1]))   u_bit_29 (.value (version[1]));
  kve_id_bit #(.VALUE (VERSION[2]))   u_bit_30 (.value (version[2]));
  kve_id_bit #(.VALUE (VERSION[3]))   u_bit_31 (.value (version[3]));

endmodule
