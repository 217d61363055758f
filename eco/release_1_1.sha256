2a0ca9d2f8e8f83b8f3878f86144c783bf8a416e2f55325e931048a41f5ee6ec  nlc.def
ba5397369df5e37b670d57fa78d58b18214b190e1a74fc83517df692d7ea9a96  nlc.v
