400c451c6fc5a8a50457a2b557f3b6b01698ef7be7f0dca8a8e5e574c3cd63c1  release_1.4/final/pte.def
f8d43ea7fdb4443bf26aaa68d5a1321369444c97fb2c0d4940f83a8afb3eddfc  release_1.4/final/pte.v
fc3361858d14bdae51882ce8e470999938166fd8162e407693380694c3c98c98  pte/orfs/results/asap7/pte/release_1.4/6_1_fill.sdc
