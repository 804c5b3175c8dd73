78f8a4cd95e24bb292e0f5d0ae8f51a00b1b0f0a0aa0c41503b7f768d2450bd2  final/pte.def
579a541ecfd7c8da65f0569820146766e8ed1ac3cb3021fb23bb93770218f17c  final/pte.v
06b9c0507438977adaa20876f04739bd3f73d8fc46e1123257a28a6b219b11d5  orfs/results/asap7/pte/base/6_final.sdc
