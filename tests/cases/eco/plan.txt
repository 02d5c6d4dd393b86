flop u_config.detect[0]$_DFFE_PP_ clock beside u_config.sss_offset[7]$_DFFE_PP_ (3 siblings), enables folded 0
