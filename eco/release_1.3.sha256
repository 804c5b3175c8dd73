8341317e0466afa5affa0351cc85ccc1db4cca37908b427bce3e4efbdc8c6ded  final/pte.def
ab38877dd22cc0891eff032b59ca983357008ad974e00d9d041a0177a83c660d  final/pte.v
fc3361858d14bdae51882ce8e470999938166fd8162e407693380694c3c98c98  orfs/results/asap7/pte/base/6_final.sdc
