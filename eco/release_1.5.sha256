35f0ef57239db6bb0e5d536397d968314ba747953543526dda50a1a25be60079  final/pte.def
9b2cd18dbe3b24f580b88e37fc7aafb843c28df62616e93a7e24a8de1f9f081b  final/pte.v
f33b939127736fad5b9e39511a0ac48c52efe55a9c5fc017d297e6d43344598d  orfs/results/asap7/pte/base/6_final.sdc
