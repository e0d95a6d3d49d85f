0000000a9
014b0e62c
01490ef03
014c80013
018b0bed6
018908e89
018c50000
016b08199
016900815
01ab0cf59
01a905bf2
01a908031
01ad01ff2
016900c03
01690301c
016c60001
016b0f953
0169018f9
016c10000
014b07337
01490b712
018b05ad2
018903b77
01ab094c9
01a9005b1
018907285
018902813
018cb00c7
01490beb0
01490cfa2
01a90a886
01a908daf
01a907748
01ad01841
016b09435
016901178
016901b30
016c20000
01490b9fb
014908613
014907241
014c80015
014b0ce53
014c80017
21cb07936
21cc8001c
21ca20000
224b068ec
224c80004
222b00ea0
222c80018
224a20000
222a20000
21eb0b4b5
21ec80000
220b06b4f
220c80004
21d300000
21d480000
220a20000
226b0833d
226c80015
225300000
225480000
21ea20000
223300000
223480000
226a20000
21f300000
21f480000
221300000
221480000
227300000
227480000
21cb01bb7
21cc10000
224b0107b
224c10000
21eb01218
21ec10000
222b02e11
222c10000
226b02824
226c10000
220b036fd
220c10000
420b0ae7e
420c80019
41eb0063b
41ec80004
424b0beea
424c80017
420a20000
41ea20000
426b007e9
426c8000a
424a20000
421306977
421480015
41cb0025d
41cc80019
426a20000
42530be07
42548001d
41f309b5d
41f48001c
41ca20000
422b0c8cc
422c8001d
427300d94
42748001b
422a20000
41d30c237
41d480006
42330f7e0
42348001f
420b004d0
420c10000
41eb0352d
41ec10000
426b028d4
426c10000
424b016bf
424c10000
41cb03584
41cc10000
422b00f5b
422c10000
626b09ab8
626c80011
626a20000
61eb0daeb
61ec80016
622b07bd0
622c8000d
624b0ee56
624c8001b
61ea20000
627300000
627480000
620b0e917
620c80017
61cb0331e
61cc8000f
624a20000
61ca20000
622a20000
620a20000
61f300000
61f480000
625300000
625480000
621302fac
621480015
62330005d
623480000
61d30bc53
61d480003
626b03d7a
626c10000
61eb0002e
61ec10000
624b02c1a
624c10000
620b03510
620c10000
622b035ad
622c10000
61cb002b8
61cc10000
