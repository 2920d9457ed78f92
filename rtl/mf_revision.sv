module mf_revision
  import mf_pkg::*;
(
  output logic [7:0] id_version,
  output logic [3:0] idcode_version
);

  // Each bit has a TIEHIx1 and a TIELOx1, placed side by side, and is driven by the one that
  // gives its value. The other output is left open, so that a metal-only change can move the
  // bit's net to it. Both cells are kept, since synthesis drops a cell whose output is unloaded.
  for (genvar index = 0; index < 8; index++) begin : g_id
    if (ID_VERSION[index]) begin : g_pair
      (* keep *)
      TIEHIx1_ASAP7_75t_R u_tie_high (
        .H(id_version[index])
      );

      (* keep *)
      TIELOx1_ASAP7_75t_R u_tie_low (
        .L()
      );
    end else begin : g_pair
      (* keep *)
      TIEHIx1_ASAP7_75t_R u_tie_high (
        .H()
      );

      (* keep *)
      TIELOx1_ASAP7_75t_R u_tie_low (
        .L(id_version[index])
      );
    end
  end

  for (genvar index = 0; index < 4; index++) begin : g_idcode
    if (IDCODE_VERSION[index]) begin : g_pair
      (* keep *)
      TIEHIx1_ASAP7_75t_R u_tie_high (
        .H(idcode_version[index])
      );

      (* keep *)
      TIELOx1_ASAP7_75t_R u_tie_low (
        .L()
      );
    end else begin : g_pair
      (* keep *)
      TIEHIx1_ASAP7_75t_R u_tie_high (
        .H()
      );

      (* keep *)
      TIELOx1_ASAP7_75t_R u_tie_low (
        .L(idcode_version[index])
      );
    end
  end

endmodule
