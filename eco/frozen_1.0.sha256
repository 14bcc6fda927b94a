# Release 1.0's sources, byte for byte, at da95498: rtl tb model tests flow constraints scripts design.json signoff/crop.toml signoff/crop.limits.toml signoff/crop_bumps.toml signoff/pending
# Left out, because both releases share them and 1.1 changed them: Makefile scripts/views.mk scripts/check_views.py
# Written by: make frozen-manifest
cab628058ed715dd74a045095baf3e57b911fa4e52ddc367daa1774e963832c7  constraints/crop_flow.sdc
a6f7ea8aaebdd42e1c56d9c3714a5fb73c683b15271f17bb074e4f45d49ef282  constraints/crop_func.sdc
0768bfad67ed504bfa24577b21e3a64e2800e883cd17f4837d2aa3af1c08c2d3  constraints/crop_shift.sdc
fe0539733c7c25ff8c88447065373c2bb3b52c8861cda3a61af1a4b98925f07a  design.json
e255222d67534a503278364d132e1341aa340cb8a756751bfd50c8498d4a027b  flow/config.mk
3c945570246b09b33c8ce40cbe666794218b65b8ace2db980e3f77c0a83f7ecb  flow/corner_report.tcl
177c7ea23771b2fafa58f652e676c19f2086b0f5b51d0adf0e01b8ca37a214af  flow/cts.mk
c0b0feb7f874092fe0c5943a82313c86677cb3d59fc0114c79d771cf1ee92974  flow/cts_post.tcl
5931112b9f60b11e2c2d71b1f31a91bb876cb209bd8f858ca1dc85e288ab56f7  flow/cts_pre.tcl
769633926bbc029c0b3d2cff22631b8dd1844a4704ae639d274fe4921befce75  flow/detail_place_post.tcl
d81a5d52718f82408232a67d96af71e3dd3be5d26d1fb6cc205825dab6c288fe  flow/eco.tcl
f3d827e311500968a18442161d963c949dd33d75248c38df9cd342f7712a6218  flow/final.mk
56369241bfd5283bc06d1a6e0ec692e3aaa7eec1c2bfaef83660ad45142f9a13  flow/final_report_post.tcl
e78536dfbd2667c51e90b65aea13776868f25ac7bfe2097cb53829b811d2fda2  flow/final_report_pre.tcl
e545f588502bdae9d9176c4a02946336d870fd28c9917b5779682c632160a9ef  flow/floorplan_size.tcl
f4fe280b625530c90ccf666d789c9eb4d01ec884947121e4e04a7651dc078b5f  flow/global_place_post.tcl
7166918a0a99fc50156123c583d528568098fd3e24e2842492d44649d1750210  flow/global_route_post.tcl
e635162519f7981a82b3899d5471c22cacd5fc2596464d702fa83be47a594cb7  flow/global_route_pre.tcl
478f3441b4fd69850148481d5235fb845c6e0dd3a6093a9f61f612efd0f1bb2e  flow/macro_hold_margin.tcl
ecc51687d6c693b1a51f62691d1f2707570f4018a00917af419a2a33ac826553  flow/macro_list.py
f49b2577e184f49a42298a059dfdcc3b7d4262b72de21284365e361ed53bf292  flow/macro_placement.tcl
985a610666ff53c7f44356b22b330cf6ccf37e9b3bb684a18c139d3a072130db  flow/parasitics.tcl
37dcdaffedd1ffb22e27d07ccddb424e93a4c5213c6987e88500118808e93fea  flow/pdn.tcl
bddda52839cb9f2d0beff7a57b05db132698e30e4d6fd33b0b084ac0c91c5291  flow/pin_placement.tcl
141a8e92bed8263f507972e5edb1e86b5ff9d06215272eaa9d3d6eab2fcd7c9c  flow/route.mk
235db8ad66b6a408d4d4677dc86d69ccee39ae99c40af8ba86972c19632c522a  flow/save_image.tcl
cdb5276d35ebc5f832884d7558b461853746323e188a2240cf2f96f159e650a5  flow/scan_stitch.tcl
d7969dcdc65e861b8c631fe5e46302cd4aa1616e3d1eea0cb661c2e7343403bc  flow/scan_swap.tcl
b0dba43ad74971acfb66566acd91073347a83c401e321740566bbaa26efac5ce  flow/timing_report.tcl
955b3db1ec79da01a6ebb95c2f479a4c564eb133db6ed3052cdab4381a71384f  flow/views.tcl
672d0e334a4b2806caaa1bc9dce085c2faee533f502081e0293b3ba10526bd0f  model/check_model.py
f1267b42c837db8aefbccbfcbeaf0242a543044fdac4d259b98bde96abd02f89  model/crop_model.py
969f3b8069827bea2843df327956e72450b24e82d4aed0dde966a7f696a9b151  model/murphi/crop_messages.m
b6687044319e8c7435a9625aaea99a9dede0d1a7388be071b79b541a09b8058e  model/murphi/crop_pipeline.m
0e9c86bb40e03479b910c79ab9646bf1767f891d71332f40ab09e3facea7192b  model/murphi/model.mk
d5ce13e0eedd0dfd1eb91ef7b032d46342fbd82f2cc78ba2b8fd720e1bdd9cef  rtl/crop.sv
a981c004c81fb559854de183f67dbab77b940cd35b931a292e9cfce4b14d4d01  rtl/crop_axi_regs.sv
be3a7dcda7cf831e1c18b1681387d8e52ebbec80f3922f886c5d979187e99f78  rtl/crop_blend_lane.sv
8704982e1d6fcb53a4479f6f302ff64ca1029d788a882bb98e51af69b99e5343  rtl/crop_clock_gate.sv
350c0505311d65120ee7f60da8cb65bd1cf18c9ad4b85b56019f5bf9951028a8  rtl/crop_control.sv
d695dd1088983ad7072ae704f7977b82e57a1c57a125d8f4df96118d6ea4e6de  rtl/crop_datapath.sv
e289cfecc2b063d2b7e67903757807c24963281834f60692cfb4e2ef9a08b704  rtl/crop_flush.sv
57e962af799cfd90d9681e0facae3bcc67c8ba57ecb65ff7b4a94211ca10ba55  rtl/crop_input_queue.sv
9fc7d975f3cbf46451da14c79cf9b11223df0a141303bba87e6f8430e3629569  rtl/crop_issue.sv
5d5f001e750681488e39c5ceb6f547b980ee7c42b01ba97054917c29d861f94f  rtl/crop_lane_select.sv
44f875fccee3ac9c5ff659e9353c0a3a22298e1a8423b1bb8ec4a00699c3af82  rtl/crop_load.sv
bdec84174dd2dde7b1655ad1192011061f312d5a09b906c840e0ca7a8a5dee5e  rtl/crop_merge.sv
f3be3cc2579402d5eed43771abadd23e6bade178b5d400db6aaae716b17d1011  rtl/crop_merge_pixel.sv
5f46554bb8e78294776180d77d3f9046ee5a52ac47002e73ba60ec63e69c0ee9  rtl/crop_pkg.sv
457092dce25533e376e674dbc096acc8abbe437b51f0ace8a336881e496e1cf2  rtl/crop_split.sv
cc225ad7f43305bd957dab625e0dc8f1cf03e5a9d286eb1aad975c463116199d  rtl/crop_split_pixel.sv
49511b42927cb0a6bd3f50f5c79c3dedbb65906259a79d4f131d48da361ea677  rtl/crop_sram_256x64.sv
752a34c856ff63719f3087082cf0f5e597e1556813f5a7ce91b572effc5dcfa6  rtl/crop_store_access.sv
16f1972a3725e122336e4688ed28718ddba05d6c9648627ca7d6d00f14262e5d  scripts/bump_sources.tcl
4f48dab0315eeb7a9b5a2903f71a6dbc1198e13591537831fc28500547d4e96b  scripts/check_floorplan.tcl
64a6dadf6a2a0650239c2d2732e8050a5c6eb81bf11863391d7a8cde2b88b4d3  scripts/check_flow.tcl
36041b047bfef6dbca2d7f3eb11a9927fc4d9ba0988108d1af6650a9ee2250cd  scripts/clock_report.tcl
bd25d8b7e896f03b87d2ebaab37eb1baac20a3c5ea2a735493f6e5ba8b327e18  scripts/compare_wires.tcl
4634d67c0484df755d702ee654515831356181a889d2b45f6eb1c47c98a5190a  scripts/correlate.mk
0507d510ca14c6b80f3bb9dc0918a47828a92b6267b7c23cd3a3b4dbdcb2c31a  scripts/correlate.tcl
681a97442eb814cb3f6b3c94babc024b2a78b61b05ae8d9ccd0812b8aad680f0  scripts/eco.mk
8530abd1c24dc924daa237d7b42aee8b694413b559619b2d1fff7aa9b0ff6d2d  scripts/macro_timing.tcl
4683071731b70575225c787a844b859b89d3ad6aa693985941992056889328e6  scripts/own_checks.mk
faf7938595b8130be12637be8e92a4f43fea54889a0cb3a525950a2781cb39c7  scripts/scan_chains.py
ff0e7c6979562f680ad29061ee1805dfc770ff0ee9c36ddf98be451ebf138607  scripts/scan_shift_sim.sh
72d72ae2e88fab086cbb2c566c5b54679e033542356503a17ec294a476ab433e  scripts/vt_share.tcl
d17fa3de5c1fbff31aa5e0c11b9e189d6f86a46b2e0fddee2e2430db8fcfcfc4  scripts/xprop_check.sh
8ff8a8f5e9600b13f64aa2987a54d742db270e735d86216ec3365a8362ea80b8  signoff/crop.limits.toml
be0b070520091d3a30dc53cafc6530fe35d2c3810144a6c6fc01032af05c9f5c  signoff/crop.toml
69d0217c0b5b6c89138d1956a10b897e1dd4ff2143937b699fa3f0d11829fb3e  signoff/crop_bumps.toml
e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855  signoff/pending
e92b7b436098a273ce86c89a52c2479f8c2683bdf2473ad126f2a33037bb1903  tb/crop_scan_tb.sv
17d65818b3d539e6a4fed9488ac2994a3935442d513bd035f2602d1a22a7d8bf  tb/crop_tb.sv
aec046fabc1f6c5be1f75de26e1f85fb98572c894749abc827dbbfe4c8e547b3  tb/crop_xprop_tb.sv
95f9878794e0ddb8abd2f54e059fe073a4a73a4d5c47b089cee201889ba2d945  tb/models/ICGx2_ASAP7_75t_L.v
7f327402466f1591d6e2adca1c9c3b326bff8d96eb8b1e489c71175e1237d876  tb/models/fakeram_256x64.v
010132666f6af050ebf2c6a4e53298bbeaaba89fc527a1d1764c204c39e4dfe1  tests/cases/axi.alts.hex
2065bdc46016bb4decda1958b21ddef24d1ca7e228324c965a83723e3be931de  tests/cases/axi.quads.hex
92c1a31f92993c38d4803b9872d150694cc7892ff5666a2d94f62e0141565883  tests/cases/axi.tiles.hex
15a9d581ebfa1dfbfdcbf82c8eb4d6cd5d876c301a4f7d22241a8ca68b485f30  tests/cases/axi.words.hex
9073056b8108fb13d2ec792fe6693c6ff5f4b6c04f885a737d7d759e98e38e3c  tests/cases/axi_reset.alts.hex
ffaba599bac929d0d36fb221a2cb5e2d601fde6ecdbfde7a9fe623a385345eb7  tests/cases/axi_reset.quads.hex
4919584fac64487ca4fafa47852196e1daa045a9235dc4c23ab83f4b5f7f762b  tests/cases/axi_reset.tiles.hex
873b7d657088670852a38f32d072c1d65efa4dc1aef19de4a057631c1f3ff314  tests/cases/axi_reset.words.hex
4bd01dc5b2cd98cd7888f7fd8ccfd88c6391b580bc8e28f3e5462dc129000b33  tests/cases/commands.alts.hex
2e4a2cff4e91ff6d2727730910e816406d27126de0b84e4a13ba5296f8a50526  tests/cases/commands.quads.hex
5f947478f10b9b151cb61e3f442a47b493796194ae0baa3e3d11e45eadfd0990  tests/cases/commands.tiles.hex
1f912a475b0ad0b286b086dec1ac0d7302e7daf61f7e50ea9c2af32e9cd73404  tests/cases/commands.words.hex
010132666f6af050ebf2c6a4e53298bbeaaba89fc527a1d1764c204c39e4dfe1  tests/cases/core_reset.alts.hex
480003d0a40dccd317d2a0558a744242654db1662c05955f76f731f00593dec0  tests/cases/core_reset.quads.hex
5f76bf2008a02829cffa532a4f4ecdb09342d90522be7e34b9330990d102da7b  tests/cases/core_reset.tiles.hex
bbaf18746c04669955097de7085a7421e3c97afa2f0a6a4f0750e033f9679494  tests/cases/core_reset.words.hex
010132666f6af050ebf2c6a4e53298bbeaaba89fc527a1d1764c204c39e4dfe1  tests/cases/fold.alts.hex
4f329782e870ba427dd9c4ec295c486c03e7fa67bc18f9ba19e51d7c4512b213  tests/cases/fold.quads.hex
f326a2910902b0d1c7e6ec44212f755252b301a6abd535764cc52860ac6d51a6  tests/cases/fold.tiles.hex
43aff5d5a924adf34bdb471a5d2c8d99caefc3a18bde5874db0acfc779bcc0b3  tests/cases/fold.words.hex
010132666f6af050ebf2c6a4e53298bbeaaba89fc527a1d1764c204c39e4dfe1  tests/cases/pointer.alts.hex
9135242d22e96e91147ce01ce8750df93fb643939c73180023faa35c031811f7  tests/cases/pointer.quads.hex
4a54abb3fda2b978ccf1c2040f6ef1db369cf88a530f86ed7c57f4e79bb109c6  tests/cases/pointer.tiles.hex
773d6c182244ede781b39ddd7342456dc5248b6a412c02f06bacfff45ff2dbd6  tests/cases/pointer.words.hex
010132666f6af050ebf2c6a4e53298bbeaaba89fc527a1d1764c204c39e4dfe1  tests/cases/random_1.alts.hex
3a0a5001cfde3cefbb1ca790d9701a7269101fdf408e5b184cf4919c8e384e98  tests/cases/random_1.quads.hex
e37e459466d3e98103268c170fee0af12836e9eab1ee8b0e9a5d24971fb9bcac  tests/cases/random_1.tiles.hex
7a0a30a2b12dd46a213620b3bd527e33e0a3ec393930b0a54d6b003d7381e16e  tests/cases/random_1.words.hex
010132666f6af050ebf2c6a4e53298bbeaaba89fc527a1d1764c204c39e4dfe1  tests/cases/random_2.alts.hex
48681c5dbbc97abadabd3c35fc434f57ec163cf0c3119b2a21f165b84352b5c1  tests/cases/random_2.quads.hex
ec66cd00220b19a2af1381b2c14f1ffc78151f4c753b12194926e803a65ccfc5  tests/cases/random_2.tiles.hex
eaa0095fe4af5446d05b76245e7b2f8a9c6dc06943ee049741b3ba8eebe7fefa  tests/cases/random_2.words.hex
010132666f6af050ebf2c6a4e53298bbeaaba89fc527a1d1764c204c39e4dfe1  tests/cases/rates.alts.hex
c5a7aa3684f3ca94103a92b2be3957d98f04bf134eebb1ad5e4d979a893f4c7a  tests/cases/rates.quads.hex
1fabab04d6b82d850818072bbbedff3bee823c981468658daf453109cd1f4018  tests/cases/rates.tiles.hex
3d522010d7ab29c3ab7fe38b5862c3f044b67c12097836aaaf672b2eb47634b3  tests/cases/rates.words.hex
745e084984b0ccac1a6d0336d0d5527d6740ec1bd0f03e92acc454dcca1a28cd  tests/cases/states.alts.hex
c627caa7402775abe2dbf8e294b75b4ec446091193d0ce22aca20b00c3791162  tests/cases/states.quads.hex
3d47b45a8b3b4d4d4a5475cee80c4169e652f927cf1f2dbcf54bb1ebc3e8642b  tests/cases/states.tiles.hex
29d188e5919321d361b0b3ba291e23392184a0a9b1105ae44b0c79c1c1ca0e43  tests/cases/states.words.hex
010132666f6af050ebf2c6a4e53298bbeaaba89fc527a1d1764c204c39e4dfe1  tests/cases/workload.alts.hex
55e9bdebe96128beb5713006b46174eaa678b80d2da99f7fe6528ed04ca24a06  tests/cases/workload.quads.hex
f3d83e4b65d6186f3ff7eab1cec8b4b11103d63a13c19a784ce0c2d22758140a  tests/cases/workload.tiles.hex
920151c1efd96ffb8992b8e460d7fb93c7b33a2c6bb444471f26df8a08b720ce  tests/cases/workload.words.hex
e1349e800407323caeaa0deee688b480560442a89e01ca58ed4c9ed36c9a23ba  tests/faults/withdrawn_macro.patch
f99794349d7c33dcd0dca817943a64132782f84595b17278dfa12a4a61474e40  tests/gen_cases.py
