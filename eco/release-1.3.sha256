00eded943d6d373625f2e74898a0c9479caea75a97a5d83956cbeb21fdd4876a  final.def
147be55d9ca01432060987742b99bb5d3015ad443506634f24d4be4ac485520f  final.gds
