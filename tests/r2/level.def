VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN oahu_mlse ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 342252 117180 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 6258 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 6258 BY 1 STEP 54 0 ;
COMPONENTS 194 ;
    - clkbuf_0_clk_core BUFx16f_ASAP7_75t_L + PLACED ( 170964 58590 ) N ;
    - clkbuf_leaf_0_clk_core BUFx12f_ASAP7_75t_L + PLACED ( 42000 90450 ) N ;
    - clkbuf_leaf_1_clk_core BUFx12f_ASAP7_75t_L + PLACED ( 126000 90450 ) N ;
    - clkbuf_leaf_2_clk_core BUFx12f_ASAP7_75t_L + PLACED ( 210000 90450 ) N ;
    - clkbuf_leaf_3_clk_core BUFx12f_ASAP7_75t_L + PLACED ( 294000 90450 ) N ;
    - u_frame_buffer.u_fb0.u_macro fakeram_256x128 + FIXED ( 41256 31008 ) N ;
    - u_frame_buffer.u_fb0.u_gate.u_icg ICGx1_ASAP7_75t_L + PLACED ( 47256 25110 ) N ;
    - u_frame_buffer.u_fb0.u_buffer.u_cell BUFx16f_ASAP7_75t_L + PLACED ( 48256 25380 ) FS ;
    - u_frame_buffer.u_fb1.u_macro fakeram_256x128 + FIXED ( 57976 31008 ) N ;
    - u_frame_buffer.u_fb1.u_gate.u_icg ICGx1_ASAP7_75t_L + PLACED ( 63976 25110 ) N ;
    - u_frame_buffer.u_fb1.u_buffer.u_cell BUFx16f_ASAP7_75t_L + PLACED ( 64976 25380 ) FS ;
    - u_frame_buffer.u_fb2.u_macro fakeram_256x128 + FIXED ( 102924 31008 ) N ;
    - u_frame_buffer.u_fb2.u_gate.u_icg ICGx1_ASAP7_75t_L + PLACED ( 108924 25110 ) N ;
    - u_frame_buffer.u_fb2.u_buffer.u_cell BUFx16f_ASAP7_75t_L + PLACED ( 109924 25380 ) FS ;
    - u_context.u_ctx0.u_macro fakeram_256x128 + FIXED ( 119644 31008 ) N ;
    - u_context.u_ctx0.u_gate.u_icg ICGx1_ASAP7_75t_L + PLACED ( 125644 25110 ) N ;
    - u_context.u_ctx0.u_buffer.u_cell BUFx16f_ASAP7_75t_L + PLACED ( 126644 25380 ) FS ;
    - u_context.u_ctx1.u_macro fakeram_256x128 + FIXED ( 226746 31008 ) N ;
    - u_context.u_ctx1.u_gate.u_icg ICGx1_ASAP7_75t_L + PLACED ( 232746 25110 ) N ;
    - u_context.u_ctx1.u_buffer.u_cell BUFx16f_ASAP7_75t_L + PLACED ( 233746 25380 ) FS ;
    - u_survivor.u_sv0.u_macro fakeram_256x128 + FIXED ( 243466 31008 ) N ;
    - u_survivor.u_sv0.u_gate.u_icg ICGx1_ASAP7_75t_L + PLACED ( 249466 25110 ) N ;
    - u_survivor.u_sv0.u_buffer.u_cell BUFx16f_ASAP7_75t_L + PLACED ( 250466 25380 ) FS ;
    - u_survivor.u_sv1.u_macro fakeram_256x128 + FIXED ( 280530 31008 ) N ;
    - u_survivor.u_sv1.u_gate.u_icg ICGx1_ASAP7_75t_L + PLACED ( 286530 25110 ) N ;
    - u_survivor.u_sv1.u_buffer.u_cell BUFx16f_ASAP7_75t_L + PLACED ( 287530 25380 ) FS ;
    - u_survivor.u_sv2.u_macro fakeram_256x128 + FIXED ( 297250 31008 ) N ;
    - u_survivor.u_sv2.u_gate.u_icg ICGx1_ASAP7_75t_L + PLACED ( 303250 25110 ) N ;
    - u_survivor.u_sv2.u_buffer.u_cell BUFx16f_ASAP7_75t_L + PLACED ( 304250 25380 ) FS ;
    - u_spare\[0\].u_inv0 INVx2_ASAP7_75t_R + PLACED ( 6160 8640 ) N ;
    - u_spare\[0\].u_inv1 INVx2_ASAP7_75t_R + PLACED ( 6700 8640 ) N ;
    - u_spare\[0\].u_buf0 BUFx2_ASAP7_75t_R + PLACED ( 7240 8640 ) N ;
    - u_spare\[0\].u_buf1 BUFx2_ASAP7_75t_R + PLACED ( 7780 8640 ) N ;
    - u_spare\[0\].u_nand NAND2x1_ASAP7_75t_R + PLACED ( 8320 8640 ) N ;
    - u_spare\[0\].u_nor NOR2x1_ASAP7_75t_R + PLACED ( 8860 8640 ) N ;
    - u_spare\[0\].u_aoi AOI22x1_ASAP7_75t_R + PLACED ( 9400 8640 ) N ;
    - u_spare\[0\].u_oai OAI22x1_ASAP7_75t_R + PLACED ( 9940 8640 ) N ;
    - u_spare\[0\].u_flop SDFHx2_ASAP7_75t_R + PLACED ( 10480 8640 ) N ;
    - u_spare\[0\].u_gate ICGx1_ASAP7_75t_R + PLACED ( 11020 8640 ) N ;
    - u_spare\[1\].u_inv0 INVx2_ASAP7_75t_R + PLACED ( 24160 11340 ) N ;
    - u_spare\[1\].u_inv1 INVx2_ASAP7_75t_R + PLACED ( 24700 11340 ) N ;
    - u_spare\[1\].u_buf0 BUFx2_ASAP7_75t_R + PLACED ( 25240 11340 ) N ;
    - u_spare\[1\].u_buf1 BUFx2_ASAP7_75t_R + PLACED ( 25780 11340 ) N ;
    - u_spare\[1\].u_nand NAND2x1_ASAP7_75t_R + PLACED ( 26320 11340 ) N ;
    - u_spare\[1\].u_nor NOR2x1_ASAP7_75t_R + PLACED ( 26860 11340 ) N ;
    - u_spare\[1\].u_aoi AOI22x1_ASAP7_75t_R + PLACED ( 27400 11340 ) N ;
    - u_spare\[1\].u_oai OAI22x1_ASAP7_75t_R + PLACED ( 27940 11340 ) N ;
    - u_spare\[1\].u_flop SDFHx2_ASAP7_75t_R + PLACED ( 28480 11340 ) N ;
    - u_spare\[1\].u_gate ICGx1_ASAP7_75t_R + PLACED ( 29020 11340 ) N ;
    - u_spare\[2\].u_inv0 INVx2_ASAP7_75t_R + PLACED ( 48401 8640 ) N ;
    - u_spare\[2\].u_inv1 INVx2_ASAP7_75t_R + PLACED ( 48941 8640 ) N ;
    - u_spare\[2\].u_buf0 BUFx2_ASAP7_75t_R + PLACED ( 49481 8640 ) N ;
    - u_spare\[2\].u_buf1 BUFx2_ASAP7_75t_R + PLACED ( 50021 8640 ) N ;
    - u_spare\[2\].u_nand NAND2x1_ASAP7_75t_R + PLACED ( 50561 8640 ) N ;
    - u_spare\[2\].u_nor NOR2x1_ASAP7_75t_R + PLACED ( 51101 8640 ) N ;
    - u_spare\[2\].u_aoi AOI22x1_ASAP7_75t_R + PLACED ( 51641 8640 ) N ;
    - u_spare\[2\].u_oai OAI22x1_ASAP7_75t_R + PLACED ( 52181 8640 ) N ;
    - u_spare\[2\].u_flop SDFHx2_ASAP7_75t_R + PLACED ( 52721 8640 ) N ;
    - u_spare\[2\].u_gate ICGx1_ASAP7_75t_R + PLACED ( 53261 8640 ) N ;
    - u_spare\[3\].u_inv0 INVx2_ASAP7_75t_R + PLACED ( 66401 11340 ) N ;
    - u_spare\[3\].u_inv1 INVx2_ASAP7_75t_R + PLACED ( 66941 11340 ) N ;
    - u_spare\[3\].u_buf0 BUFx2_ASAP7_75t_R + PLACED ( 67481 11340 ) N ;
    - u_spare\[3\].u_buf1 BUFx2_ASAP7_75t_R + PLACED ( 68021 11340 ) N ;
    - u_spare\[3\].u_nand NAND2x1_ASAP7_75t_R + PLACED ( 68561 11340 ) N ;
    - u_spare\[3\].u_nor NOR2x1_ASAP7_75t_R + PLACED ( 69101 11340 ) N ;
    - u_spare\[3\].u_aoi AOI22x1_ASAP7_75t_R + PLACED ( 69641 11340 ) N ;
    - u_spare\[3\].u_oai OAI22x1_ASAP7_75t_R + PLACED ( 70181 11340 ) N ;
    - u_spare\[3\].u_flop SDFHx2_ASAP7_75t_R + PLACED ( 70721 11340 ) N ;
    - u_spare\[3\].u_gate ICGx1_ASAP7_75t_R + PLACED ( 71261 11340 ) N ;
    - u_spare\[4\].u_inv0 INVx2_ASAP7_75t_R + PLACED ( 90643 8640 ) N ;
    - u_spare\[4\].u_inv1 INVx2_ASAP7_75t_R + PLACED ( 91183 8640 ) N ;
    - u_spare\[4\].u_buf0 BUFx2_ASAP7_75t_R + PLACED ( 91723 8640 ) N ;
    - u_spare\[4\].u_buf1 BUFx2_ASAP7_75t_R + PLACED ( 92263 8640 ) N ;
    - u_spare\[4\].u_nand NAND2x1_ASAP7_75t_R + PLACED ( 92803 8640 ) N ;
    - u_spare\[4\].u_nor NOR2x1_ASAP7_75t_R + PLACED ( 93343 8640 ) N ;
    - u_spare\[4\].u_aoi AOI22x1_ASAP7_75t_R + PLACED ( 93883 8640 ) N ;
    - u_spare\[4\].u_oai OAI22x1_ASAP7_75t_R + PLACED ( 94423 8640 ) N ;
    - u_spare\[4\].u_flop SDFHx2_ASAP7_75t_R + PLACED ( 94963 8640 ) N ;
    - u_spare\[4\].u_gate ICGx1_ASAP7_75t_R + PLACED ( 95503 8640 ) N ;
    - u_spare\[5\].u_inv0 INVx2_ASAP7_75t_R + PLACED ( 108643 11340 ) N ;
    - u_spare\[5\].u_inv1 INVx2_ASAP7_75t_R + PLACED ( 109183 11340 ) N ;
    - u_spare\[5\].u_buf0 BUFx2_ASAP7_75t_R + PLACED ( 109723 11340 ) N ;
    - u_spare\[5\].u_buf1 BUFx2_ASAP7_75t_R + PLACED ( 110263 11340 ) N ;
    - u_spare\[5\].u_nand NAND2x1_ASAP7_75t_R + PLACED ( 110803 11340 ) N ;
    - u_spare\[5\].u_nor NOR2x1_ASAP7_75t_R + PLACED ( 111343 11340 ) N ;
    - u_spare\[5\].u_aoi AOI22x1_ASAP7_75t_R + PLACED ( 111883 11340 ) N ;
    - u_spare\[5\].u_oai OAI22x1_ASAP7_75t_R + PLACED ( 112423 11340 ) N ;
    - u_spare\[5\].u_flop SDFHx2_ASAP7_75t_R + PLACED ( 112963 11340 ) N ;
    - u_spare\[5\].u_gate ICGx1_ASAP7_75t_R + PLACED ( 113503 11340 ) N ;
    - u_spare\[6\].u_inv0 INVx2_ASAP7_75t_R + PLACED ( 132884 8640 ) N ;
    - u_spare\[6\].u_inv1 INVx2_ASAP7_75t_R + PLACED ( 133424 8640 ) N ;
    - u_spare\[6\].u_buf0 BUFx2_ASAP7_75t_R + PLACED ( 133964 8640 ) N ;
    - u_spare\[6\].u_buf1 BUFx2_ASAP7_75t_R + PLACED ( 134504 8640 ) N ;
    - u_spare\[6\].u_nand NAND2x1_ASAP7_75t_R + PLACED ( 135044 8640 ) N ;
    - u_spare\[6\].u_nor NOR2x1_ASAP7_75t_R + PLACED ( 135584 8640 ) N ;
    - u_spare\[6\].u_aoi AOI22x1_ASAP7_75t_R + PLACED ( 136124 8640 ) N ;
    - u_spare\[6\].u_oai OAI22x1_ASAP7_75t_R + PLACED ( 136664 8640 ) N ;
    - u_spare\[6\].u_flop SDFHx2_ASAP7_75t_R + PLACED ( 137204 8640 ) N ;
    - u_spare\[6\].u_gate ICGx1_ASAP7_75t_R + PLACED ( 137744 8640 ) N ;
    - u_spare\[7\].u_inv0 INVx2_ASAP7_75t_R + PLACED ( 150884 11340 ) N ;
    - u_spare\[7\].u_inv1 INVx2_ASAP7_75t_R + PLACED ( 151424 11340 ) N ;
    - u_spare\[7\].u_buf0 BUFx2_ASAP7_75t_R + PLACED ( 151964 11340 ) N ;
    - u_spare\[7\].u_buf1 BUFx2_ASAP7_75t_R + PLACED ( 152504 11340 ) N ;
    - u_spare\[7\].u_nand NAND2x1_ASAP7_75t_R + PLACED ( 153044 11340 ) N ;
    - u_spare\[7\].u_nor NOR2x1_ASAP7_75t_R + PLACED ( 153584 11340 ) N ;
    - u_spare\[7\].u_aoi AOI22x1_ASAP7_75t_R + PLACED ( 154124 11340 ) N ;
    - u_spare\[7\].u_oai OAI22x1_ASAP7_75t_R + PLACED ( 154664 11340 ) N ;
    - u_spare\[7\].u_flop SDFHx2_ASAP7_75t_R + PLACED ( 155204 11340 ) N ;
    - u_spare\[7\].u_gate ICGx1_ASAP7_75t_R + PLACED ( 155744 11340 ) N ;
    - u_spare\[8\].u_inv0 INVx2_ASAP7_75t_R + PLACED ( 175126 8640 ) N ;
    - u_spare\[8\].u_inv1 INVx2_ASAP7_75t_R + PLACED ( 175666 8640 ) N ;
    - u_spare\[8\].u_buf0 BUFx2_ASAP7_75t_R + PLACED ( 176206 8640 ) N ;
    - u_spare\[8\].u_buf1 BUFx2_ASAP7_75t_R + PLACED ( 176746 8640 ) N ;
    - u_spare\[8\].u_nand NAND2x1_ASAP7_75t_R + PLACED ( 177286 8640 ) N ;
    - u_spare\[8\].u_nor NOR2x1_ASAP7_75t_R + PLACED ( 177826 8640 ) N ;
    - u_spare\[8\].u_aoi AOI22x1_ASAP7_75t_R + PLACED ( 178366 8640 ) N ;
    - u_spare\[8\].u_oai OAI22x1_ASAP7_75t_R + PLACED ( 178906 8640 ) N ;
    - u_spare\[8\].u_flop SDFHx2_ASAP7_75t_R + PLACED ( 179446 8640 ) N ;
    - u_spare\[8\].u_gate ICGx1_ASAP7_75t_R + PLACED ( 179986 8640 ) N ;
    - u_spare\[9\].u_inv0 INVx2_ASAP7_75t_R + PLACED ( 193126 11340 ) N ;
    - u_spare\[9\].u_inv1 INVx2_ASAP7_75t_R + PLACED ( 193666 11340 ) N ;
    - u_spare\[9\].u_buf0 BUFx2_ASAP7_75t_R + PLACED ( 194206 11340 ) N ;
    - u_spare\[9\].u_buf1 BUFx2_ASAP7_75t_R + PLACED ( 194746 11340 ) N ;
    - u_spare\[9\].u_nand NAND2x1_ASAP7_75t_R + PLACED ( 195286 11340 ) N ;
    - u_spare\[9\].u_nor NOR2x1_ASAP7_75t_R + PLACED ( 195826 11340 ) N ;
    - u_spare\[9\].u_aoi AOI22x1_ASAP7_75t_R + PLACED ( 196366 11340 ) N ;
    - u_spare\[9\].u_oai OAI22x1_ASAP7_75t_R + PLACED ( 196906 11340 ) N ;
    - u_spare\[9\].u_flop SDFHx2_ASAP7_75t_R + PLACED ( 197446 11340 ) N ;
    - u_spare\[9\].u_gate ICGx1_ASAP7_75t_R + PLACED ( 197986 11340 ) N ;
    - u_spare\[10\].u_inv0 INVx2_ASAP7_75t_R + PLACED ( 217367 8640 ) N ;
    - u_spare\[10\].u_inv1 INVx2_ASAP7_75t_R + PLACED ( 217907 8640 ) N ;
    - u_spare\[10\].u_buf0 BUFx2_ASAP7_75t_R + PLACED ( 218447 8640 ) N ;
    - u_spare\[10\].u_buf1 BUFx2_ASAP7_75t_R + PLACED ( 218987 8640 ) N ;
    - u_spare\[10\].u_nand NAND2x1_ASAP7_75t_R + PLACED ( 219527 8640 ) N ;
    - u_spare\[10\].u_nor NOR2x1_ASAP7_75t_R + PLACED ( 220067 8640 ) N ;
    - u_spare\[10\].u_aoi AOI22x1_ASAP7_75t_R + PLACED ( 220607 8640 ) N ;
    - u_spare\[10\].u_oai OAI22x1_ASAP7_75t_R + PLACED ( 221147 8640 ) N ;
    - u_spare\[10\].u_flop SDFHx2_ASAP7_75t_R + PLACED ( 221687 8640 ) N ;
    - u_spare\[10\].u_gate ICGx1_ASAP7_75t_R + PLACED ( 222227 8640 ) N ;
    - u_spare\[11\].u_inv0 INVx2_ASAP7_75t_R + PLACED ( 235367 11340 ) N ;
    - u_spare\[11\].u_inv1 INVx2_ASAP7_75t_R + PLACED ( 235907 11340 ) N ;
    - u_spare\[11\].u_buf0 BUFx2_ASAP7_75t_R + PLACED ( 236447 11340 ) N ;
    - u_spare\[11\].u_buf1 BUFx2_ASAP7_75t_R + PLACED ( 236987 11340 ) N ;
    - u_spare\[11\].u_nand NAND2x1_ASAP7_75t_R + PLACED ( 237527 11340 ) N ;
    - u_spare\[11\].u_nor NOR2x1_ASAP7_75t_R + PLACED ( 238067 11340 ) N ;
    - u_spare\[11\].u_aoi AOI22x1_ASAP7_75t_R + PLACED ( 238607 11340 ) N ;
    - u_spare\[11\].u_oai OAI22x1_ASAP7_75t_R + PLACED ( 239147 11340 ) N ;
    - u_spare\[11\].u_flop SDFHx2_ASAP7_75t_R + PLACED ( 239687 11340 ) N ;
    - u_spare\[11\].u_gate ICGx1_ASAP7_75t_R + PLACED ( 240227 11340 ) N ;
    - u_spare\[12\].u_inv0 INVx2_ASAP7_75t_R + PLACED ( 259609 8640 ) N ;
    - u_spare\[12\].u_inv1 INVx2_ASAP7_75t_R + PLACED ( 260149 8640 ) N ;
    - u_spare\[12\].u_buf0 BUFx2_ASAP7_75t_R + PLACED ( 260689 8640 ) N ;
    - u_spare\[12\].u_buf1 BUFx2_ASAP7_75t_R + PLACED ( 261229 8640 ) N ;
    - u_spare\[12\].u_nand NAND2x1_ASAP7_75t_R + PLACED ( 261769 8640 ) N ;
    - u_spare\[12\].u_nor NOR2x1_ASAP7_75t_R + PLACED ( 262309 8640 ) N ;
    - u_spare\[12\].u_aoi AOI22x1_ASAP7_75t_R + PLACED ( 262849 8640 ) N ;
    - u_spare\[12\].u_oai OAI22x1_ASAP7_75t_R + PLACED ( 263389 8640 ) N ;
    - u_spare\[12\].u_flop SDFHx2_ASAP7_75t_R + PLACED ( 263929 8640 ) N ;
    - u_spare\[12\].u_gate ICGx1_ASAP7_75t_R + PLACED ( 264469 8640 ) N ;
    - u_spare\[13\].u_inv0 INVx2_ASAP7_75t_R + PLACED ( 277609 11340 ) N ;
    - u_spare\[13\].u_inv1 INVx2_ASAP7_75t_R + PLACED ( 278149 11340 ) N ;
    - u_spare\[13\].u_buf0 BUFx2_ASAP7_75t_R + PLACED ( 278689 11340 ) N ;
    - u_spare\[13\].u_buf1 BUFx2_ASAP7_75t_R + PLACED ( 279229 11340 ) N ;
    - u_spare\[13\].u_nand NAND2x1_ASAP7_75t_R + PLACED ( 279769 11340 ) N ;
    - u_spare\[13\].u_nor NOR2x1_ASAP7_75t_R + PLACED ( 280309 11340 ) N ;
    - u_spare\[13\].u_aoi AOI22x1_ASAP7_75t_R + PLACED ( 280849 11340 ) N ;
    - u_spare\[13\].u_oai OAI22x1_ASAP7_75t_R + PLACED ( 281389 11340 ) N ;
    - u_spare\[13\].u_flop SDFHx2_ASAP7_75t_R + PLACED ( 281929 11340 ) N ;
    - u_spare\[13\].u_gate ICGx1_ASAP7_75t_R + PLACED ( 282469 11340 ) N ;
    - u_spare\[14\].u_inv0 INVx2_ASAP7_75t_R + PLACED ( 301850 8640 ) N ;
    - u_spare\[14\].u_inv1 INVx2_ASAP7_75t_R + PLACED ( 302390 8640 ) N ;
    - u_spare\[14\].u_buf0 BUFx2_ASAP7_75t_R + PLACED ( 302930 8640 ) N ;
    - u_spare\[14\].u_buf1 BUFx2_ASAP7_75t_R + PLACED ( 303470 8640 ) N ;
    - u_spare\[14\].u_nand NAND2x1_ASAP7_75t_R + PLACED ( 304010 8640 ) N ;
    - u_spare\[14\].u_nor NOR2x1_ASAP7_75t_R + PLACED ( 304550 8640 ) N ;
    - u_spare\[14\].u_aoi AOI22x1_ASAP7_75t_R + PLACED ( 305090 8640 ) N ;
    - u_spare\[14\].u_oai OAI22x1_ASAP7_75t_R + PLACED ( 305630 8640 ) N ;
    - u_spare\[14\].u_flop SDFHx2_ASAP7_75t_R + PLACED ( 306170 8640 ) N ;
    - u_spare\[14\].u_gate ICGx1_ASAP7_75t_R + PLACED ( 306710 8640 ) N ;
    - u_spare\[15\].u_inv0 INVx2_ASAP7_75t_R + PLACED ( 319850 11340 ) N ;
    - u_spare\[15\].u_inv1 INVx2_ASAP7_75t_R + PLACED ( 320390 11340 ) N ;
    - u_spare\[15\].u_buf0 BUFx2_ASAP7_75t_R + PLACED ( 320930 11340 ) N ;
    - u_spare\[15\].u_buf1 BUFx2_ASAP7_75t_R + PLACED ( 321470 11340 ) N ;
    - u_spare\[15\].u_nand NAND2x1_ASAP7_75t_R + PLACED ( 322010 11340 ) N ;
    - u_spare\[15\].u_nor NOR2x1_ASAP7_75t_R + PLACED ( 322550 11340 ) N ;
    - u_spare\[15\].u_aoi AOI22x1_ASAP7_75t_R + PLACED ( 323090 11340 ) N ;
    - u_spare\[15\].u_oai OAI22x1_ASAP7_75t_R + PLACED ( 323630 11340 ) N ;
    - u_spare\[15\].u_flop SDFHx2_ASAP7_75t_R + PLACED ( 324170 11340 ) N ;
    - u_spare\[15\].u_gate ICGx1_ASAP7_75t_R + PLACED ( 324710 11340 ) N ;
    - u_scheduler.stream_bank\[5\].u_gate.u_icg ICGx1_ASAP7_75t_L + PLACED ( 120000 60750 ) N ;
    - clkbuf_leaf_0_bank_clk_5 BUFx4_ASAP7_75t_L + PLACED ( 121000 60750 ) N ;
    - u_scheduler.stream_bank\[5\].valid_q_reg SDFHx2_ASAP7_75t_L + PLACED ( 122000 60750 ) N ;
    - TAPCELL_ROW_0_1 TAPCELL_ASAP7_75t_R + FIXED ( 2160 2160 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + PLACED ( 2214 2160 ) N ;
END COMPONENTS
PINS 1 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 58590 ) N ;
END PINS
NETS 24 ;
    - clk_core ( PIN clk_core ) ( clkbuf_0_clk_core A ) + USE CLOCK ;
    - clknet_0_clk_core ( clkbuf_0_clk_core Y ) ( clkbuf_leaf_0_clk_core A ) ( clkbuf_leaf_1_clk_core A ) ( clkbuf_leaf_2_clk_core A ) ( clkbuf_leaf_3_clk_core A ) + USE CLOCK ;
    - u_fb0_gated_clk ( u_frame_buffer.u_fb0.u_gate.u_icg GCLK ) ( u_frame_buffer.u_fb0.u_buffer.u_cell A ) + USE CLOCK ;
    - u_fb0_macro_clk ( u_frame_buffer.u_fb0.u_buffer.u_cell Y ) ( u_frame_buffer.u_fb0.u_macro clk ) + USE CLOCK ;
    - u_fb1_gated_clk ( u_frame_buffer.u_fb1.u_gate.u_icg GCLK ) ( u_frame_buffer.u_fb1.u_buffer.u_cell A ) + USE CLOCK ;
    - u_fb1_macro_clk ( u_frame_buffer.u_fb1.u_buffer.u_cell Y ) ( u_frame_buffer.u_fb1.u_macro clk ) + USE CLOCK ;
    - u_fb2_gated_clk ( u_frame_buffer.u_fb2.u_gate.u_icg GCLK ) ( u_frame_buffer.u_fb2.u_buffer.u_cell A ) + USE CLOCK ;
    - u_fb2_macro_clk ( u_frame_buffer.u_fb2.u_buffer.u_cell Y ) ( u_frame_buffer.u_fb2.u_macro clk ) + USE CLOCK ;
    - u_ctx0_gated_clk ( u_context.u_ctx0.u_gate.u_icg GCLK ) ( u_context.u_ctx0.u_buffer.u_cell A ) + USE CLOCK ;
    - u_ctx0_macro_clk ( u_context.u_ctx0.u_buffer.u_cell Y ) ( u_context.u_ctx0.u_macro clk ) + USE CLOCK ;
    - u_ctx1_gated_clk ( u_context.u_ctx1.u_gate.u_icg GCLK ) ( u_context.u_ctx1.u_buffer.u_cell A ) + USE CLOCK ;
    - u_ctx1_macro_clk ( u_context.u_ctx1.u_buffer.u_cell Y ) ( u_context.u_ctx1.u_macro clk ) + USE CLOCK ;
    - u_sv0_gated_clk ( u_survivor.u_sv0.u_gate.u_icg GCLK ) ( u_survivor.u_sv0.u_buffer.u_cell A ) + USE CLOCK ;
    - u_sv0_macro_clk ( u_survivor.u_sv0.u_buffer.u_cell Y ) ( u_survivor.u_sv0.u_macro clk ) + USE CLOCK ;
    - u_sv1_gated_clk ( u_survivor.u_sv1.u_gate.u_icg GCLK ) ( u_survivor.u_sv1.u_buffer.u_cell A ) + USE CLOCK ;
    - u_sv1_macro_clk ( u_survivor.u_sv1.u_buffer.u_cell Y ) ( u_survivor.u_sv1.u_macro clk ) + USE CLOCK ;
    - u_sv2_gated_clk ( u_survivor.u_sv2.u_gate.u_icg GCLK ) ( u_survivor.u_sv2.u_buffer.u_cell A ) + USE CLOCK ;
    - u_sv2_macro_clk ( u_survivor.u_sv2.u_buffer.u_cell Y ) ( u_survivor.u_sv2.u_macro clk ) + USE CLOCK ;
    - clknet_leaf_0_clk_core ( clkbuf_leaf_0_clk_core Y ) ( u_frame_buffer.u_fb0.u_gate.u_icg CLK ) ( u_frame_buffer.u_fb1.u_gate.u_icg CLK ) ( u_spare\[0\].u_flop CLK ) ( u_spare\[0\].u_gate CLK ) ( u_spare\[1\].u_flop CLK ) ( u_spare\[1\].u_gate CLK ) ( u_spare\[2\].u_flop CLK ) ( u_spare\[2\].u_gate CLK ) ( u_spare\[3\].u_flop CLK ) ( u_spare\[3\].u_gate CLK ) + USE CLOCK ;
    - clknet_leaf_1_clk_core ( clkbuf_leaf_1_clk_core Y ) ( u_frame_buffer.u_fb2.u_gate.u_icg CLK ) ( u_context.u_ctx0.u_gate.u_icg CLK ) ( u_scheduler.stream_bank\[5\].u_gate.u_icg CLK ) ( u_spare\[4\].u_flop CLK ) ( u_spare\[4\].u_gate CLK ) ( u_spare\[5\].u_flop CLK ) ( u_spare\[5\].u_gate CLK ) ( u_spare\[6\].u_flop CLK ) ( u_spare\[6\].u_gate CLK ) ( u_spare\[7\].u_flop CLK ) ( u_spare\[7\].u_gate CLK ) + USE CLOCK ;
    - clknet_leaf_2_clk_core ( clkbuf_leaf_2_clk_core Y ) ( u_context.u_ctx1.u_gate.u_icg CLK ) ( u_survivor.u_sv0.u_gate.u_icg CLK ) ( u_spare\[8\].u_flop CLK ) ( u_spare\[8\].u_gate CLK ) ( u_spare\[9\].u_flop CLK ) ( u_spare\[9\].u_gate CLK ) ( u_spare\[10\].u_flop CLK ) ( u_spare\[10\].u_gate CLK ) ( u_spare\[11\].u_flop CLK ) ( u_spare\[11\].u_gate CLK ) + USE CLOCK ;
    - clknet_leaf_3_clk_core ( clkbuf_leaf_3_clk_core Y ) ( u_survivor.u_sv1.u_gate.u_icg CLK ) ( u_survivor.u_sv2.u_gate.u_icg CLK ) ( u_spare\[12\].u_flop CLK ) ( u_spare\[12\].u_gate CLK ) ( u_spare\[13\].u_flop CLK ) ( u_spare\[13\].u_gate CLK ) ( u_spare\[14\].u_flop CLK ) ( u_spare\[14\].u_gate CLK ) ( u_spare\[15\].u_flop CLK ) ( u_spare\[15\].u_gate CLK ) + USE CLOCK ;
    - u_scheduler.stream_bank\[5\].bank_clk ( u_scheduler.stream_bank\[5\].u_gate.u_icg GCLK ) ( clkbuf_leaf_0_bank_clk_5 A ) + USE CLOCK ;
    - clknet_leaf_0_bank_clk_5 ( clkbuf_leaf_0_bank_clk_5 Y ) ( u_scheduler.stream_bank\[5\].valid_q_reg CLK ) + USE CLOCK ;
END NETS
END DESIGN
