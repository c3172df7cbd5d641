# The read channel keeps its last response after the handshake: the clear of rresp in the
# ready branch is taken out.
/end else if (s_axi_rready) begin/,/s_axi_rresp <= OKAY;/{/s_axi_rresp <= OKAY;/d}
